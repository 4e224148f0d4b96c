# FANOUT LIMIT
# scan_en reaches every scan flop of the top and every lane from one east
# pin, and without a fanout limit the slew repair strings its buffers into a
# single chain across the die (about 1 ns). A limit makes the repair build a
# tree instead. It is set for this step only, because the constraints carry
# no fanout limit for sign-off.
set_max_fanout 32 [current_design]
