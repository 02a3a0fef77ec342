# STRICT ANTENNA RATIOS
# The kit's antenna deck, made strict at run time, on the top's GDS as
# sign-off reads it. That GDS already holds the partition's cells, and the
# check stops if they differ from the partition's own GDS. The deck takes
# about 20 minutes on the top, nearly all of it on one core.
ANTENNA_THREADS       ?= 4
CHECK_DIR             ?= build/checks
ANTENNA_TOP_GDS       ?= build/lpc_top/final/lpc_top.gds
ANTENNA_PARTITION_GDS ?= build/lpc_path/final/lpc_path.gds

.PHONY: check-antenna-lpc_top
check-antenna-lpc_top:
	python3 checks/antenna_strict.py --gds $(ANTENNA_TOP_GDS) --top lpc_top \
	    --partition $(ANTENNA_PARTITION_GDS) \
	    --work $(CHECK_DIR)/lpc_top/antenna --threads $(ANTENNA_THREADS)
