# Hand-off views

HANDOFF_DIR ?= $(PROJECT_ROOT)/$(GRADE_DIR)/handoff
HANDOFF_SCRIPTS := $(addprefix $(PROJECT_ROOT)/scripts/,handoff_abstract.tcl handoff_ports.tcl handoff_read_block.tcl \
	handoff_read_model.tcl handoff_read_gds.py handoff_wrapper.py handoff_compare_ports.py handoff_report.py \
	handoff_damage.py handoff_read_sdc.tcl handoff_compare_sdc.py handoff_sdc_reference.tcl \
	handoff_sdc_bad.py scan_chain_netlist.py scan_chain_trace.py scan_chain_check.py)
HANDOFF_INPUTS = $(FLOW_BUILD)/final.stamp $(FLOW_MK_DIR)/handoff.tcl $(FLOW_MK_DIR)/handoff_sdc.tcl \
	$(FLOW_MK_DIR)/handoff.mk $(HANDOFF_SCRIPTS) \
	$(PROJECT_ROOT)/constraints/pnt_func.sdc $(PROJECT_ROOT)/constraints/pnt_shift.sdc $(GRADE_TABLE)

# Libraries and LEFs that the read-backs take
MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
HANDOFF_VT := $(if $(SLVT_LIBERTY),[LRS]*,[LR])VT
HANDOFF_LIBERTY_slow := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(HANDOFF_VT)_SS_nldm_2[12]*.lib*) $(MACRO_LIBERTY)
HANDOFF_LIBERTY_fast := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(HANDOFF_VT)_FF_nldm_2[12]*.lib*) $(MACRO_LIBERTY)
HANDOFF_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
HANDOFF_NETLIST_LEFS := $(CELL_LEFS) $(MACRO_LEFS)
HANDOFF_OPENROAD ?= openroad -no_splash -no_init -threads 4 -exit
HANDOFF_STA ?= sta -no_splash -threads 4 -exit
KLAYOUT ?= klayout

# The model and the block may differ by this much at a port
HANDOFF_PORT_TOLERANCE := 5

# The hand-off SDC and the block's own may differ only where one SDC for both corners
# can't follow the block's. The block's constraints count each port budget from the
# register nearest the mean clock arrival at the corner timed; the hand-off SDC names
# one register a clock, the nearest at both corners. The session that writes it
# derives from the layout, for each clock and corner, both registers and their early
# and late latencies (work/sdc_MODE_reference.txt, scripts/handoff_sdc_reference.tcl).
# Each port's slack must then differ by its clock's shift, late for setup and early for
# hold, to within the figures' rounding below (slacks and latencies are written to
# 0.001 ps and 0.0001 ps, so 0.002 ps at most); the worst slacks, overall and between
# clocks, by no more than the corner's largest shift plus the rounding, the tolerance.
# On the release 2.0 layouts the largest shift is 3.138 ps, pclk late at SS in func on
# pnt_1200: u_apb.resend_pending_q at 202.175 ps against u_apb.basis_wdata_lo_q[12] at
# 205.313 ps (runs/handoff_sdc.rst, section "Release 2.0").
HANDOFF_SDC_ROUNDING := 0.01

# Read-backs of the views in folder $(1), each into its own log; $(2) names the corner or mode
handoff_model = HANDOFF_VIEWS=$(1) HANDOFF_CORNER=$(2) HANDOFF_LEF="$(HANDOFF_CELL_LEFS)" \
	HANDOFF_PORT_REPORT=$(1)/check/ports_model_$(2).txt FLOORPLAN_FIGURES=$(FLOW_BUILD)/floorplan_gen.tcl \
	$(HANDOFF_OPENROAD) $(PROJECT_ROOT)/scripts/handoff_read_model.tcl > $(1)/check/model_$(2).log 2>&1
handoff_block = HANDOFF_VIEWS=$(1) HANDOFF_CORNER=$(2) HANDOFF_PORT_REPORT=$(1)/check/ports_block_$(2).txt \
	HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(2))" \
	$(HANDOFF_STA) $(PROJECT_ROOT)/scripts/handoff_read_block.tcl > $(1)/check/block_$(2).log 2>&1
handoff_gds = $(KLAYOUT) -zz -r $(PROJECT_ROOT)/scripts/handoff_read_gds.py -rd gds_path=$(1)/pnt.gds \
	-rd die_width=$$(awk '/floorplan_die/ {print $$5}' $(FLOW_BUILD)/floorplan_gen.tcl) \
	-rd die_height=$$(awk '/floorplan_die/ {print $$6}' $(FLOW_BUILD)/floorplan_gen.tcl | tr -d '}') \
	> $(1)/check/gds.log 2>&1
handoff_scan = python3 $(PROJECT_ROOT)/scripts/scan_chain_check.py --netlist $(1)/pnt.v --lef $(HANDOFF_NETLIST_LEFS) \
	--stil $(1)/pnt_scan.stil --chains-csv $(1)/pnt_scan_chains.csv --cells-csv $(1)/pnt_scan_cells.csv \
	$(if $(ECO),--used-spares $(FLOW_BUILD)/$(ECO)_spares_used.csv) \
	> $(1)/check/scan.log 2>&1
handoff_ports = python3 $(PROJECT_ROOT)/scripts/handoff_compare_ports.py --tolerance $(HANDOFF_PORT_TOLERANCE) \
	$(foreach corner,slow fast,--corner $(corner) $(1)/check/ports_block_$(corner).txt \
	  $(1)/check/ports_model_$(corner).txt) --out $(1)/pnt_model_check.txt > $(1)/check/ports.log 2>&1

# The hand-off constraints of mode $(2) at corner $(3) against the block's own, each timed on the
# hand-off netlist and parasitics in a session of its own; $(4) names the SDC and $(5) the session
handoff_sdc_session = HANDOFF_VIEWS=$(1) HANDOFF_CORNER=$(3) HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(3))" \
	HANDOFF_SDC=$(4) HANDOFF_SDC_FIGURES=$(1)/check/sdc_$(2)_$(3)_$(5).txt \
	$(HANDOFF_STA) $(PROJECT_ROOT)/scripts/handoff_read_sdc.tcl > $(1)/check/sdc_$(2)_$(3)_$(5).out 2>&1
handoff_sdc = ( rm -f $(1)/check/sdc_$(2)_$(3)_*.txt; \
	$(call handoff_sdc_session,$(1),$(2),$(3),$(1)/pnt_$(2).sdc,views) & \
	$(call handoff_sdc_session,$(1),$(2),$(3),$(PROJECT_ROOT)/constraints/pnt_$(2).sdc,own); own=$$?; \
	wait $$!; views=$$?; \
	cat $(1)/check/sdc_$(2)_$(3)_views.out $(1)/check/sdc_$(2)_$(3)_own.out; rm -f $(1)/check/sdc_$(2)_$(3)_*.out; \
	python3 $(PROJECT_ROOT)/scripts/handoff_compare_sdc.py --mode $(2) --corner $(3) \
	  --views $(1)/check/sdc_$(2)_$(3)_views.txt --own $(1)/check/sdc_$(2)_$(3)_own.txt \
	  --sdc $(1)/pnt_$(2).sdc --reference $(HANDOFF_DIR)/work/sdc_$(2)_reference.txt \
	  --rounding $(HANDOFF_SDC_ROUNDING); compared=$$?; \
	if [ $$views$$own != 00 ]; then echo "handoff sdc: FAIL, $(2) $(3), a timing session ended with an error"; fi; \
	[ $$views$$own$$compared = 000 ] ) > $(1)/check/sdc_$(2)_$(3).log 2>&1

# Run one read-back, print its last line, and give its status
handoff_run = if $(call handoff_$(1),$(2),$(3),$(5)); then tail -n 1 $(2)/check/$(4).log; \
	else tail -n 5 $(2)/check/$(4).log; false; fi

# Every read-back runs, and any failure fails the whole
HANDOFF_CHECK_STEPS = \
	mkdir -p $(HANDOFF_DIR)/check && \
	python3 $(PROJECT_ROOT)/scripts/handoff_wrapper.py --netlist $(HANDOFF_DIR)/pnt.v --out $(HANDOFF_DIR)/check/pnt_top.v && \
	status=0; \
	$(call handoff_run,gds,$(HANDOFF_DIR),,gds) || status=1; \
	$(call handoff_run,scan,$(HANDOFF_DIR),,scan) || status=1; \
	$(foreach corner,slow fast, \
	  $(call handoff_run,model,$(HANDOFF_DIR),$(corner),model_$(corner)) || status=1; \
	  $(call handoff_run,block,$(HANDOFF_DIR),$(corner),block_$(corner)) || status=1;) \
	$(call handoff_run,ports,$(HANDOFF_DIR),,ports) || status=1; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call handoff_run,sdc,$(HANDOFF_DIR),$(mode),sdc_$(mode)_$(corner),$(corner)) || status=1;)) \
	test $$status -eq 0

# Views: one session a corner for the timing models, since a session with both
# gives the fast model the slow delays, and one a mode for the constraints, in
# the static timer on the hand-off netlist and parasitics
HANDOFF_RUN = $(ORFS) run HANDOFF_DIR=$(HANDOFF_DIR) RUN_SCRIPT=$(FLOW_MK_DIR)/handoff.tcl \
	HANDOFF_ABSTRACT_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_abstract.tcl
HANDOFF_SDC_WRITE = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LIBERTY_SLOW="$(HANDOFF_LIBERTY_slow)" \
	HANDOFF_LIBERTY_FAST="$(HANDOFF_LIBERTY_fast)" \
	HANDOFF_SDC_REFERENCE_SCRIPT=$(PROJECT_ROOT)/scripts/handoff_sdc_reference.tcl
HANDOFF_STEPS = \
	rm -rf $(HANDOFF_DIR)/pnt* $(HANDOFF_DIR)/work $(HANDOFF_DIR)/check && mkdir -p $(HANDOFF_DIR)/work && \
	grep -v '^set_driving_cell' $(SDC) > $(HANDOFF_DIR)/work/pnt_views.sdc && \
	$(HANDOFF_RUN) HANDOFF_TASK=views CORNERS=slow RUN_LOG_NAME_STEM=7_handoff_slow && \
	$(HANDOFF_RUN) HANDOFF_TASK=views CORNERS=fast RUN_LOG_NAME_STEM=7_handoff_fast && \
	cp $(FLOW_BUILD)/pnt_final.gds $(HANDOFF_DIR)/pnt.gds && \
	$(HANDOFF_SPEF_STEPS) && \
	$(foreach mode,func shift,{ $(HANDOFF_SDC_WRITE) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(PROJECT_ROOT)/constraints/pnt_$(mode).sdc $(HANDOFF_STA) $(FLOW_MK_DIR)/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/work/sdc_$(mode).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/work/sdc_$(mode).log; false; }; } && \
	  tail -n 2 $(HANDOFF_DIR)/work/sdc_$(mode).log && ) \
	python3 $(PROJECT_ROOT)/scripts/scan_chain_trace.py --netlist $(HANDOFF_DIR)/pnt.v --lef $(HANDOFF_NETLIST_LEFS) \
	  --stil $(HANDOFF_DIR)/pnt_scan.stil --chains-csv $(HANDOFF_DIR)/pnt_scan_chains.csv \
	  --cells-csv $(HANDOFF_DIR)/pnt_scan_cells.csv && \
	{ $(HANDOFF_CHECK_STEPS); } && \
	$(HANDOFF_REPORT_STEPS)

HANDOFF_REPORT_STEPS = \
	python3 $(PROJECT_ROOT)/scripts/handoff_report.py --views $(HANDOFF_DIR) --layout $(FLOW_BUILD)/pnt_final.def \
	  --fill-log $(FLOW_BUILD)/logs/asap7/pnt/base/6_1_fill.log --out $(HANDOFF_DIR)/pnt_handoff.txt

# One extraction serves both corners while the platform's rules hold one
# process corner; more would need an extraction and a SPEF for each
HANDOFF_SPEF_STEPS = \
	models=$$(awk '/^DensityRate/ {print $$2}' $(PLATFORM_DIR)/rcx_patterns.rules) && \
	if [ "$$models" != 1 ]; then echo "handoff: the extraction rules hold $$models corners, not one"; false; fi && \
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/pnt.spef

.PHONY: handoff handoff-check handoff-damaged handoff-figures handoff-sdc-bad
handoff: final
	@test -f $(HANDOFF_DIR)/pnt_handoff.txt || rm -f $(FLOW_BUILD)/handoff.stamp
	$(call stage,handoff,$(HANDOFF_INPUTS),HANDOFF_STEPS)

# Read-backs alone, on the views in HANDOFF_DIR
handoff-check:
	$(HANDOFF_CHECK_STEPS)

# Each read-back once on a damaged copy of its view, where it must fail
HANDOFF_DAMAGED := $(HANDOFF_DIR)/damaged
handoff-damaged:
	rm -rf $(HANDOFF_DAMAGED)
	python3 $(PROJECT_ROOT)/scripts/handoff_damage.py --views $(HANDOFF_DIR) --out $(HANDOFF_DAMAGED)
	status=0; \
	for case in $$(cat $(HANDOFF_DAMAGED)/cases.txt); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  python3 $(PROJECT_ROOT)/scripts/handoff_wrapper.py --netlist $(HANDOFF_DAMAGED)/$$1/pnt.v \
	    --out $(HANDOFF_DAMAGED)/$$1/check/pnt_top.v > /dev/null 2>&1; \
	  case $$2 in \
	    gds) $(call handoff_gds,$(HANDOFF_DAMAGED)/$$1) ;; \
	    scan) $(call handoff_scan,$(HANDOFF_DAMAGED)/$$1) ;; \
	    model) $(call handoff_model,$(HANDOFF_DAMAGED)/$$1,slow) ;; \
	    block) $(call handoff_block,$(HANDOFF_DAMAGED)/$$1,slow) ;; \
	    ports) $(call handoff_ports,$(HANDOFF_DAMAGED)/$$1) ;; \
	    sdc) $(call handoff_sdc,$(HANDOFF_DAMAGED)/$$1,$$3,slow) ;; \
	  esac; \
	  result=$$?; \
	  log=$$(ls -t $(HANDOFF_DAMAGED)/$$1/check/*.log | head -n 1); \
	  if [ $$result -ne 0 ]; then verdict=failed; else verdict="PASSED, a fault"; status=1; fi; \
	  echo "$$1: read-back $$2 $$verdict on the damaged copy: $$(grep -v '^ *$$' $$log | tail -n 2 | paste -sd '|')" \
	    | tee -a $(HANDOFF_DAMAGED)/results.txt; \
	done; \
	test $$status -eq 0
	$(HANDOFF_REPORT_STEPS)

# The SDC read-back must fail on a hand-off SDC whose one port's budget is off by more than
# its tolerance: the first input of the clock and corner with the largest reference shift,
# its largest delay raised in one copy and lowered in the other by the tolerance and 1 ps
HANDOFF_SDC_BAD := $(HANDOFF_DIR)/sdc_bad
handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC_BAD)
	python3 $(PROJECT_ROOT)/scripts/handoff_sdc_bad.py --views $(HANDOFF_DIR) --mode func \
	  --reference $(HANDOFF_DIR)/work/sdc_func_reference.txt --rounding $(HANDOFF_SDC_ROUNDING) --out $(HANDOFF_SDC_BAD)
	@status=0; \
	$(foreach corner,slow fast, \
	  while read case mode corner port edit; do \
	    [ $$corner = $(corner) ] || continue; \
	    log=$(HANDOFF_SDC_BAD)/$$case/check/sdc_$${mode}_$(corner).log; \
	    if $(call handoff_sdc,$(HANDOFF_SDC_BAD)/$${case},$${mode},$(corner)) < /dev/null; then \
	      echo "handoff-sdc-bad: FAIL, the read-back passed with the budget of $$port $$edit ps off"; status=1; \
	    elif grep -qF "handoff sdc: port setup $$port slack" $$log && grep -q "^handoff sdc: FAIL, $$mode $(corner)," $$log; then \
	      echo "handoff-sdc-bad: $$case, the budget of $$port $$edit ps off, failed as it must:"; \
	      grep "^handoff sdc: tolerance\|^handoff sdc: port setup\|^handoff sdc: FAIL" $$log; \
	    else \
	      echo "handoff-sdc-bad: FAIL, the read-back of $$case failed, but not on $$port"; tail -n 5 $$log; status=1; \
	    fi; \
	  done < $(HANDOFF_SDC_BAD)/cases.txt;) \
	test $$status -eq 0

# Power and drop figures of the three workloads, from the power and drop runs
HANDOFF_POWER_DIR ?= $(PROJECT_ROOT)/$(GRADE_DIR)/power/final
handoff-figures:
	mkdir -p $(HANDOFF_DIR)
	python3 $(PROJECT_ROOT)/scripts/handoff_figures.py --power-dir $(HANDOFF_POWER_DIR) \
	  --sram $(HANDOFF_POWER_DIR)/sram_power.rpt \
	  --limits $(PROJECT_ROOT)/signoff/$(GRADE).limits.toml --layout $(FLOW_BUILD)/pnt_final.def \
	  --out $(HANDOFF_DIR)/pnt_power.txt
