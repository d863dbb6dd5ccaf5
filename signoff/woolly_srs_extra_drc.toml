# The DRC with the kit's extra rules, run once on the release GDS (signoff run ... --only drc, with its own
# --out), since the first full run with them took over two hours. Everything else is the sign-off's.
include = ["signoff/woolly_srs.limits.toml", "signoff/woolly_srs.common.toml"]
name = "woolly_srs"

[decks]
extra_rules = true
