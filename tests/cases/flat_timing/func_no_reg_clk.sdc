# The functional constraints without the register-port clock, which leaves
# its registers unclocked and its ports without delays. check_setup must
# list them.
source flow/birjand_eq/func.sdc
delete_clock [get_clocks reg_clk]
