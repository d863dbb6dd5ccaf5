# Extraction of a routed DEF as sign-off's parasitics step does it
# Inputs from the environment: EXTRACT_LEFS, EXTRACT_DEF, EXTRACT_CUTS (layer ohms ...), EXTRACT_RULES and
# EXTRACT_SPEF.
if {[catch {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "rcx_extract: $message"
  exit 1
}
puts "rcx_extract: wrote $::env(EXTRACT_SPEF)"
