foreach name {HANDOFF_DB HANDOFF_RULES HANDOFF_DEF HANDOFF_NETLIST HANDOFF_LEF HANDOFF_SPEF} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "hand-off views: $name is not set"
  }
}
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_RULES)] {
  if { ![file readable $file] } {
    error "hand-off views: cannot read $file"
  }
}

# the rules must hold one model, since its parasitics serve the slow, typical and fast views alike
set rules [open $::env(HANDOFF_RULES)]
set models 0
while { [gets $rules line] >= 0 } {
  if { [regexp {^\s*DensityRate\s+(\d+)} $line -> models] } {
    break
  }
}
close $rules
if { $models != 1 } {
  error "hand-off views: $::env(HANDOFF_RULES) holds $models extraction models instead of one"
}

read_db $::env(HANDOFF_DB)

# layout and netlist
write_def $::env(HANDOFF_DEF)

# taps, fill and decap cells carry no logic and have no timing view, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

# abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# parasitics
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
