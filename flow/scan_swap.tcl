source [file dirname [info script]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[$block findInst $::env(SCAN_ENABLE_PAD)] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "the scan enable pad $::env(SCAN_ENABLE_PAD) drives no net"
}

# each flop becomes its scan twin in place; SCD reads the flop's own output until the chains are stitched
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL"} {
    error "flop $name: no scan twin for [$master getName]"
  }
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped, plain flops kept: [llength $kept] ([join $kept {, }])"

write_db $::env(STAGE).odb
write_def $::env(STAGE).def
