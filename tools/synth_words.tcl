# Synthesis with a word-level reference

# Run the flow's own synthesis script unchanged, and have it also write the design as read, in
# words, with its flip-flops under the netlist's names. The checker pairs registers by those names.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -words $::env(SYNTH_WORDS)
}

source $::env(SYNTH_SCRIPT)
