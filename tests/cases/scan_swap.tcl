read_db $::env(HMM_CHAIN_DB)
set block [ord::get_db_block]

# TWO LINKS OF CHAIN 0 SWAPPED
# The flops at positions 10 and 20 trade their scan inputs, which cuts ten
# flops out of the chain into a closed loop.
set file [open $::env(HMM_CHAIN_FILE)]
set names {}
set chain ""
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain eq "0" && [regexp {^\s+(\d+) (\S+)} $line -> position name] && $position in {10 20}} {
    lappend names $name
  }
}
close $file
lassign [lmap name $names {[$block findInst $name] findITerm SCD}] first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "Swapped the scan inputs of [join $names { and }]."

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HMM_SWAPPED_NETLIST)
