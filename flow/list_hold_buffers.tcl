# Hold buffers of one stage

read_db $::env(STAGE_DB)

# write the name of every buffer that a hold repair added
set pattern $::env(HOLD_BUFFER_PATTERN)
set count 0
set names [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    puts $names [$inst getName]
    incr count
  }
}
close $names
puts "reports: $count hold buffers in $::env(STAGE_DB)"
