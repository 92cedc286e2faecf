# Revision bit 0 moves from its tie cell's LO output to its HI output, by metal only, so that ID's
# low byte reads 0x01 in place of 0x00. Every load of the LO net goes over to the HI net; the tie
# cell itself stays where it is. The changed RTL is eco/revision_flip.diff (ID_VALUE 0x0A5B0101).
set tie [find_inst {u_regs.g_revision[0].u_tie}]
set low [[$tie findITerm LO] getNet]
if {$low eq "NULL"} {
  error "metal_eco: revision bit 0 has no net on LO"
}
set high [[$tie findITerm HI] getNet]
if {$high eq "NULL"} {
  set high_name revision_0_high
  connect_pin [$tie getName] HI $high_name
} else {
  set high_name [$high getName]
}
set moved 0
foreach term [$low getITerms] {
  if {[$term getInst] eq $tie} continue
  connect_pin [[$term getInst] getName] [[$term getMTerm] getName] $high_name
  incr moved
}
if {!$moved} {
  error "metal_eco: revision bit 0 has no load on LO"
}
puts "metal_eco: revision bit 0: $moved load(s) from [$low getName] (LO) to $high_name (HI)"
