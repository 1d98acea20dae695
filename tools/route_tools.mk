# tree options of this router's own: a bound on skew, in ps
PNR_CTS_ARGS := -max_skew 25

# Hold repair pads ends that already meet the margin "for coupling and
# variation" (RSZ-9495), about 1,650 buffers a call and 6,600 over global
# route and ECO. With -hold_missed_only it brings each end to the margin
# and pads nothing more; sign-off judges hold with its own extraction.
export HOLD_ARGS := -hold_missed_only

# the layer table of the router's last global route, overflow included
PNR_CONGESTION = awk '/GRT-0096/ { table = ""; keep = 1 } keep { table = table $$0 "\n" } \
  /^Total / { keep = 0 } END { printf "%s", table }' $(1)

# Python with KLayout's module, for the GDS merge, the unit picture and the hand-off GDS check
KLAYOUT_PYTHON := python3
