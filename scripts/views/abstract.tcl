source flow/settings.tcl

# INPUTS
foreach name {VIEWS_DB VIEWS_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(VIEWS_DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: LEF abstract of $::env(VIEWS_DB) in $::env(VIEWS_LEF)"
