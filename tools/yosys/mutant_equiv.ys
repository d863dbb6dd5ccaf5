# Original against mutated module, registers paired by name except those listed as unpaired
read_slang --top @TOP@ @REFERENCE@
proc
flatten
opt_clean
rename @TOP@ gold
design -stash gold

read_slang --top @TOP@ @MUTATED@
proc
flatten
opt_clean
rename @TOP@ gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist unpaired gold gate equiv
hierarchy -top equiv
async2sync

# Each point from its cone over five cycles, then induction over five
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
