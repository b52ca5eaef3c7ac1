# Libraries of one corner

# Every corner takes the same issue of each group that the flow's slow and
# fast lists take, and the macros' typical view.
proc corner_liberty_files {corner} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend files $library_dir/$name
    }
  }
  foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    lappend files $library_dir/$master.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "no Liberty file $file for corner $corner"
    }
  }
  return $files
}

# drop the comment lines that a writer puts at the head of a file
# The head holds the writer's version and the files it read, which would
# differ between checkouts and tools.
proc strip_header {path pattern} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set first 0
  while {$first < [llength $lines] && [regexp $pattern [lindex $lines $first]]} {
    incr first
  }
  set file [open $path w]
  puts -nonewline $file [join [lrange $lines $first end] \n]
  close $file
}
