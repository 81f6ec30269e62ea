# TOP DRC IN DEEP MODE
# Sign-off runs the kit's deck on the top's whole GDS in flat mode, and on this
# machine its runs could not finish within memory and swap (runs R09 and R10).
# The kit's own runner in deep mode, with the extra rules left out as at the
# top's sign-off and the density rules left out as there, stands in for that
# check. Any marker fails it.
DRC_DEEP := $(BUILD)/drc_deep
DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_DEEP_PARTS ?= 4
# Tables as the runner names them, a deck's name after its section number.
# The filler tables go with the density rules: in deep mode two of them held
# 29 and 57 GB on run R10's top within ten minutes. Fill shapes are therefore
# not judged here.
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DRC_DEEP_TABLES := $(filter-out %filler,$(foreach deck,$(basename $(notdir $(wildcard $(DRC_DECKS)/*/*.drc))),$(word 3,$(subst _, ,$(deck)))))
drc_deep = rm -rf $(2) && mkdir -p $(2) && \
  $(PYTHON_EXE) $(DRC_RUNNER) --path=$(1) --topcell=iguazu_ttd --run_mode=deep --mp=$(DRC_DEEP_PARTS) \
    --disable_extra_rules --no_density --run_dir=$(2) $(or $(3),$(addprefix --table=,$(DRC_DEEP_TABLES))) > $(2).log 2>&1; \
  python3 $(ROOT)/scripts/drc_markers.py $(2) $(2).log

.PHONY: drc-deep-iguazu_ttd drc-deep-broken-iguazu_ttd
drc-deep-iguazu_ttd:
	@mkdir -p $(DRC_DEEP)
	@$(call drc_deep,$(call RESULTS,iguazu_ttd)/6_final.gds,$(DRC_DEEP)/iguazu_ttd) | tee $(DRC_DEEP)/iguazu_ttd.result

# The check must fail on a copy of the top's GDS with two Metal1 shapes 0.1 um
# apart (rule M1.b asks for 0.18 um) outside the die's south-west corner. Only the
# kit's Metal1 table runs on it.
drc-deep-broken-iguazu_ttd:
	@mkdir -p $(DRC_DEEP)
	$(PYTHON_EXE) -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  top = layout.cell('iguazu_ttd'); metal1 = layout.layer(8, 0); unit = layout.dbu; \
	  [top.shapes(metal1).insert(db.Box(int(x / unit), int(-10 / unit), int((x + 1) / unit), int(-9 / unit))) for x in (-10.0, -8.9)]; \
	  layout.write(sys.argv[2])" $(call RESULTS,iguazu_ttd)/6_final.gds $(DRC_DEEP)/broken.gds
	! { $(call drc_deep,$(DRC_DEEP)/broken.gds,$(DRC_DEEP)/broken,--table=metal1); } > $(DRC_DEEP)/broken.result
	cat $(DRC_DEEP)/broken.result
	grep -q 'M1.b' $(DRC_DEEP)/broken.result
	@echo "The deep-mode DRC failed on the broken copy, as it must."
