# Pad only the ends that miss the margin
# Without this the router also pads ends that meet the margin narrowly, as an allowance for
# crosstalk that sign-off does not time. At the top that put about 4,600 buffers behind the
# egress port buffers, on outputs with 20 to 50 ps of hold slack at FF.
set ::hold_options {-hold_missed_only}
