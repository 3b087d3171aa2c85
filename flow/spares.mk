# Spare cells: check at every stage, the failing copy, and the hand-off list

SPARE_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_CHECK = python3 $(PROJECT_ROOT)/scripts/spare_check.py --inserted $(FLOW_BUILD)/spares_inserted.csv \
	--lef $(SPARE_LEFS) --chains $(FLOW_BUILD)/scan_chains.txt
SPARE_STAGES := global_place placed cts final

# A change on the routed layout has only its final stage, and lists the spares that it took
ifneq ($(ECO),)
SPARE_CHECK += --used $(FLOW_BUILD)/$(ECO)_spares_used.csv
SPARE_STAGES := final
endif
SPARE_BAD_DIR := $(FLOW_BUILD)/spares_bad

.PHONY: spares spares-check spares-check-bad

# Count and check the spares from global placement to the final netlist
spares-check: final
	status=0; \
	for stage in $(SPARE_STAGES); do \
	  $(SPARE_CHECK) --stage $$stage --def $(FLOW_BUILD)/pnt_$$stage.def || status=1; \
	done; \
	$(SPARE_CHECK) --stage final_netlist --netlist $(RESULTS)/6_final.v || status=1; \
	exit $$status

# A copy of the final layout with one spare removed and one spare input left open must fail
spares-check-bad: final
	mkdir -p $(SPARE_BAD_DIR)
	sed -e '/^ *- spare_r00_nand2_0 /d' -e 's/ ( spare_r00_nor2_0 A )//' \
	  $(FLOW_BUILD)/pnt_final.def > $(SPARE_BAD_DIR)/pnt_final.def
	! cmp -s $(FLOW_BUILD)/pnt_final.def $(SPARE_BAD_DIR)/pnt_final.def || { echo "spares-check-bad: FAIL, the copy was not changed"; exit 1; }
	! $(SPARE_CHECK) --stage damaged --def $(SPARE_BAD_DIR)/pnt_final.def > $(SPARE_BAD_DIR)/check.log 2>&1 \
	  || { echo "spares-check-bad: FAIL, the damaged copy passed"; exit 1; }
	grep "spare_r00_nand2_0 (.*) is missing" $(SPARE_BAD_DIR)/check.log \
	  || { echo "spares-check-bad: FAIL, the removed spare was not reported"; exit 1; }
	grep "spare_r00_nor2_0/A is not tied" $(SPARE_BAD_DIR)/check.log \
	  || { echo "spares-check-bad: FAIL, the open input was not reported"; exit 1; }
	echo "spares-check-bad: the damaged copy failed on both faults, as it must"

# Hand-off list of the spares of the final layout, written with its picture
spares: final
	mkdir -p $(PROJECT_ROOT)/$(GRADE_DIR)/handoff
	cp $(FLOW_BUILD)/pnt_spares.csv $(PROJECT_ROOT)/$(GRADE_DIR)/handoff/pnt_spares.csv
