# The lookup's record of the arrival port reaches no output of the top

# Read the RTL with the descriptor store's model, and the other memories as black boxes
read_verilog -lib tb/macros/fakeram_256x128.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_64x64.v
read_verilog tb/macros/fakeregfile_32x46.v
read_slang --ignore-assertions --top hoopoe_mre -f @WORK@/files.f

# Map to single-bit cells and wires, so that the cone follows each bit alone
hierarchy -top hoopoe_mre
proc
flatten
memory_map
techmap
splitnets

# Follow the register forward through every cell, memory bits and black boxes included
select -assert-count 6 w:u_lookup.record_port[*]
select -set cone w:u_lookup.record_port[*] %co*
select -assert-min 12 @cone
select -assert-none @cone o:* %i
