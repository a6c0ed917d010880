# Run by scripts/budgets.py: reads one partition's SDC for one mode, as
# sign-off reads it, and writes it back expanded to one port per command.

foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_LEVEL)

set ::env(SIGNOFF_MODE) $::env(BUDGET_MODE)
set here [pwd]
cd $::env(BUDGET_ROOT)
source $::env(BUDGET_SDC)
cd $here
write_sdc -no_timestamp -digits 2 $::env(BUDGET_OUT)
