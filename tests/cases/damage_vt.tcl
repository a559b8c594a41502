read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Every third logic cell swapped for its SLVT twin, a third of the cells.
# Cells marked do-not-touch (the spare cells of duc_t6's ECO round) refuse
# a new master, so they are passed over.
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[incr index] % 3} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "damage_vt: swapped $swapped cells"

write_db $::env(OUTPUT)
