# Layout database as DEF

foreach name {MEASURE_ODB MEASURE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure: $name is not set"
  }
}
if {![file readable $::env(MEASURE_ODB)]} {
  error "measure: cannot read $::env(MEASURE_ODB)"
}

# Write a partial file first, so that a failed run leaves no DEF
read_db $::env(MEASURE_ODB)
write_def $::env(MEASURE_DEF).partial
file rename -force $::env(MEASURE_DEF).partial $::env(MEASURE_DEF)
puts "measure: [file tail $::env(MEASURE_ODB)] written as $::env(MEASURE_DEF)"
