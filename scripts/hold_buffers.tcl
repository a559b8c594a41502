# Counts the flow's hold buffers by the kind of pin that each one drives.
set database $::env(DB)
if {![file exists $database]} {
  puts "hold_buffers: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set kinds {scan_input scan_enable hold_buffer other_buffer macro_input flop_data other}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set total 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] && ![$master isBlock]} {
    incr cells
  }
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set load_master [$load getMaster]
    if {[string match hold* [$load getName]]} {
      set kind hold_buffer
    } elseif {[$load_master isBlock]} {
      set kind macro_input
    } elseif {[string match SDF* [$load_master getName]] && $pin eq "SI"} {
      set kind scan_input
    } elseif {$pin eq "SE"} {
      set kind scan_enable
    } elseif {[$load_master isSequential]} {
      set kind flop_data
    } elseif {[string match BUF* [$load_master getName]]} {
      set kind other_buffer
    } else {
      set kind other
    }
    dict incr counts $kind
  }
}

puts [format "%-14s %7d" cells $cells]
puts [format "%-14s %7d" hold_buffers $total]
puts "loads of hold buffers"
foreach kind $kinds {
  puts [format "  %-12s %7d" $kind [dict get $counts $kind]]
}
