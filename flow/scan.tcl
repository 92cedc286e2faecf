source flow/settings.tcl

read_stage_db
set_layout_rules
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# A scan twin has two pins more, so each flop is made anew under its own name, wired pin by pin
# and put back into its region.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} continue
  set name [$inst getName]
  set region [$inst getRegion]
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      lappend pins [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops"

write_stage
