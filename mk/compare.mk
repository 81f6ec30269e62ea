# PARTITION AGAINST RELEASE 1.3
# Every run of the top's testbench with each partition built from the working
# tree's RTL and from release 1.3's, compared output by output in every cycle.
# The twin plants a wrong value on the p - 1 tap that a jump masks, which only
# the segments run reaches, and must fail.
COMPARE_REVISION := bc2622b
COMPARE_BUILD := $(BUILD)/compare

.PHONY: partition-compare partition-compare-broken
partition-compare:
	@mkdir -p $(COMPARE_BUILD)/clean
	python3 scripts/partition_compare.py $(COMPARE_REVISION) --out $(COMPARE_BUILD)/clean 2>&1 | tee $(COMPARE_BUILD)/clean.log

partition-compare-broken:
	@mkdir -p $(COMPARE_BUILD)/broken
	! python3 scripts/partition_compare.py $(COMPARE_REVISION) --out $(COMPARE_BUILD)/broken \
	  --plant "s/bank_data\[read_stage_phase - 2'd1\] : 32'd0/bank_data[read_stage_phase - 2'd1] : 32'd1/" rtl/ttd_window.sv \
	  > $(COMPARE_BUILD)/broken.log 2>&1
	grep 'PARTITION DIFFERS' $(COMPARE_BUILD)/broken.log
	@echo "The comparison failed on the planted tap, as it must."
