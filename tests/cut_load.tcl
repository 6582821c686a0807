source [file dirname [info script]]/../flow/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(KIT)/sg13g2_sram/lef/$macro.lef
}
read_db $::env(FROM_DB)
set block [ord::get_db_block]

# each line of the case names a cell and an input pin to take off its net
set case [open $::env(CASE)]
foreach line [split [read $case] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name pin
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  set loads 0
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne ""} {
    puts "cut $name/$pin leaves $driver without a load"
  } else {
    puts "cut $name/$pin leaves [$net getName] with $loads loads"
  }
}
close $case
write_db $::env(STAGE).odb
