include = ["signoff/woolly_srs.limits.toml", "signoff/woolly_srs.common.toml"]

# With the kit's extra DRC rules the first full run's DRC took 2 hours 6 minutes on this 6 mm2 die. They are
# left out, as a release run leaves them out for a block of over 10,000 cells.
[decks]
extra_rules = false
