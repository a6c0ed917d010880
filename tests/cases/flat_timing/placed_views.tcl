# Writes one level's netlist and estimated SPEF from a placed database, in
# the form of the routed files, so that the flat timing scripts can run
# before routing. Parasitics are openroad's placement estimates.
#   openroad -no_init -exit tests/cases/flat_timing/placed_views.tcl
# with VIEW_ODB, VIEW_OUT (folder) and VIEW_LIBS (Liberty files) set.

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_OUT)
file mkdir $out

source $platform/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $platform/setRC.tcl

# physical-only masters have no signal pin and no Liberty
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $out/final.v

# The estimate has one set of layer values, so both corners get the same
# file. Flat names hold slashes, so the divider becomes a bar, as in the
# extracted files.
estimate_parasitics -placement -spef_file $out/estimate.spef
set input [open $out/estimate.spef]
set text [read $input]
close $input
set slashed [lsearch -regexp [lmap net [$block getNets] {$net getName}] {/}]
if {$slashed >= 0} {
  regsub {\*DIVIDER /} $text {*DIVIDER |} text
}
foreach corner {ss ff} {
  set output [open $out/final_$corner.spef w]
  puts -nonewline $output $text
  close $output
}
file delete $out/estimate.spef
puts "wrote $out/final.v and the estimated SPEF of [$block getName]"
