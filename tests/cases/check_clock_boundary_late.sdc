# Late port clock case

# Read the tile constraints and delay the clock of every register in port 2
source flow/sdc/bonefish_ipt.sdc
set_clock_latency 60 [get_pins u_port2/*/CLK]
