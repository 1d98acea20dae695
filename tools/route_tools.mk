# tree options of this router's own: a bound on skew, in ps
PNR_CTS_ARGS := -max_skew 25

# the layer table of the router's last global route, overflow included
PNR_CONGESTION = awk '/GRT-0096/ { table = ""; keep = 1 } keep { table = table $$0 "\n" } \
  /^Total / { keep = 0 } END { printf "%s", table }' $(1)

# Python with KLayout's module, for the GDS merge
KLAYOUT_PYTHON := python3
