# Erdenet-PNT

SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all synth counts equivalence
all: synth counts

include flow/grade.mk
include tools/tools.mk

# Synthesis
synth: $(SYNTH_DIR)/pnt.v

# Equivalence of the synthesized netlist, or of EQ_NETLIST, with the RTL, in tools/tools.mk

# Counts of a netlist against the specification's targets
COUNT_NETLIST ?= $(SYNTH_DIR)/pnt.v
counts: $(COUNT_NETLIST)
	status=0; \
	$(PYTHON) scripts/count_cells.py $(COUNT_NETLIST) || status=1; \
	$(PYTHON) scripts/gated_flops.py $(COUNT_NETLIST) || status=1; \
	$(PYTHON) scripts/vt_share.py $(COUNT_NETLIST) || status=1; \
	exit $$status

# Layout, own checks and power
include flow/flow.mk
-include tests/checks.mk
-include flow/power.mk

# Mask comparison of a metal-only change (ECO=name) against the grade's release
include flow/mask.mk

# Reference vectors and the model's own tests
.PHONY: vectors check-vectors model-test
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

check-vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases --check

model-test:
	$(PYTHON) tests/unit/test_model.py

# Bump sources for sign-off, copied from the power grid of the floorplan
.PHONY: bumps check-bumps
bumps: floorplan
	cp build/flow/power_sources.toml signoff/pnt_bumps.toml

check-bumps: floorplan
	cmp build/flow/power_sources.toml signoff/pnt_bumps.toml

# Netlist of the globally placed design, for equivalence with the RTL
PLACED_NETLIST := $(GRADE_DIR)/flow/pnt_global_place.v
$(PLACED_NETLIST): $(GRADE_DIR)/flow/global_place.stamp
	NETLIST_ODB=$(GRADE_DIR)/flow/results/asap7/pnt/base/3_3_place_gp.odb NETLIST_OUT=$@ \
	  $(OPENROAD_EXE) -exit tools/write_netlist.tcl

.PHONY: equivalence-placed
equivalence-placed: $(PLACED_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_EXTRA_LIBS="$(SLVT_LIBERTY)"

# Netlist of the final layout, for equivalence with the RTL (with ECO set, the patched RTL)
FINAL_ODB_NETLIST := $(GRADE_DIR)/flow/pnt_final.v
$(FINAL_ODB_NETLIST): $(GRADE_DIR)/flow/final.stamp
	NETLIST_ODB=$(GRADE_DIR)/flow/results/asap7/pnt/base/6_final.odb NETLIST_OUT=$@ \
	  $(OPENROAD_EXE) -exit tools/write_netlist.tcl

.PHONY: equivalence-final
equivalence-final: $(FINAL_ODB_NETLIST)
	$(MAKE) equivalence EQ_NETLIST=$(FINAL_ODB_NETLIST) EQ_EXTRA_LIBS="$(SLVT_LIBERTY)" $(if $(ECO),EQ_RENAMES=1)

# Sign-off groups for continuous integration, each in its own folder
SIGNOFF := signoff run signoff/$(LEVEL).toml
.PHONY: signoff-function signoff-early ci signoff
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/ci/function

signoff-early: ci-place
	$(SIGNOFF) --early $(GRADE_DIR)/flow/pnt_global_place.def --out $(GRADE_DIR)/ci/early

# Speed grade pnt_1200 at 833 ps: the same targets with GRADE=pnt_1200, in build/pnt_1200/
GRADE_1200_TARGETS := $(addsuffix -1200,synth counts equivalence global-place place cts route final \
	ci-place check-floorplan placed-timing final-timing vt-trial equivalence-placed signoff-early)
.PHONY: $(GRADE_1200_TARGETS)
$(GRADE_1200_TARGETS): %-1200:
	$(MAKE) $* GRADE=pnt_1200

# Continuous integration: every step runs, and any failure fails the whole
ci:
	status=0; \
	$(MAKE) model-test check-vectors || status=1; \
	$(MAKE) clear-race clear-race-bad apb-log-unit apb-log-unit-bad pslverr-reset-bad || status=1; \
	$(MAKE) power-partial-check power-partial-bad || status=1; \
	$(MAKE) gate-mutants gate-mutants-bad mutant-prove-units mutant-prove-units-bad || status=1; \
	$(MAKE) mutant-prove-apb-env mutant-prove-apb-env-bad || status=1; \
	$(MAKE) signoff-function || status=1; \
	$(MAKE) synth counts || status=1; \
	$(MAKE) ci-place check-bumps || status=1; \
	$(MAKE) equivalence-placed || status=1; \
	$(MAKE) signoff-early || status=1; \
	$(MAKE) synth-1200 counts-1200 || status=1; \
	$(MAKE) signoff-early-1200 || status=1; \
	$(MAKE) equivalence-placed-1200 || status=1; \
	exit $$status

# A change on a routed layout (ECO=name): the patched bench on the patched RTL, and
# the patched RTL's synthesis proved equal to it
.PHONY: ci-eco
ci-eco:
	status=0; \
	$(MAKE) eco-sources || status=1; \
	$(SIGNOFF) --only lock,design,bench --out build/ci/$(LEVEL) || status=1; \
	$(MAKE) synth counts || status=1; \
	$(MAKE) equivalence || status=1; \
	exit $$status

# Whole sign-off of one level from a clean checkout: the layout to GDS and the
# hand-off views, the sign-off command, then the project's own checks of what it does
# not measure. Every step runs, and any failure fails the whole. The sign-off command
# runs one level at a time, since two at once need more memory than the machine has.
# An ECO level runs the checks that its change can alter.
FINAL_NETLIST := $(GRADE_DIR)/flow/results/asap7/pnt/base/6_final.v
LEVEL_CHECKS := $(if $(ECO),scan-sim-final xprop enables power-partial-check spares-check spares-check-bad \
	mask-compare mask-compare-bad power-breakdown power-breakdown-bad eco-plan eco-plan-bad,checks scan-sim-final power-partial-check spares-check spares-check-bad \
	release-layout)

# The equivalence of the routed netlist takes most of an hour, so it runs beside the
# rest of the level from the moment the layout is built
FINAL_EQ_BUDGET_S := 7200
FINAL_EQ_LOG := $(GRADE_DIR)/equivalence_final.log
SIGNOFF_LOCK := build/signoff.lock
.PHONY: signoff-grade
signoff-grade:
	status=0; \
	$(MAKE) synth counts || status=1; \
	$(MAKE) handoff handoff-sdc-bad spares || status=1; \
	$(MAKE) equivalence-final EQ_BUDGET_S=$(FINAL_EQ_BUDGET_S) > $(FINAL_EQ_LOG) 2>&1 & equivalence=$$!; \
	mkdir -p build && flock $(SIGNOFF_LOCK) $(SIGNOFF) || status=1; \
	$(MAKE) counts COUNT_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) -k $(LEVEL_CHECKS) || status=1; \
	$(MAKE) power || status=1; \
	$(MAKE) sram-power sram-power-bad || status=1; \
	$(MAKE) ir drop-goals drop-goals-bad || status=1; \
	$(MAKE) handoff-figures || status=1; \
	wait $$equivalence || status=1; \
	grep -h "Verdict" $(FINAL_EQ_LOG) || { echo "equivalence: FAIL with no verdict in $(FINAL_EQ_LOG)"; status=1; }; \
	exit $$status

# The two grades side by side, each in its own log. The abstracts are compared with
# release 1.2's at the end. The metal-only change eco2 (eco/) is not a delivered level:
# its layouts start from release 2.0's, which the tag v2.1 builds.
signoff-chain:
	$(MAKE) signoff-grade > build/signoff_$(GRADE).log 2>&1

signoff:
	mkdir -p build
	status=0; \
	$(MAKE) signoff-chain GRADE=pnt & first=$$!; \
	$(MAKE) signoff-chain GRADE=pnt_1200 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	grep -h "^SIGNOFF\|: FAIL\|: PASS" build/signoff_pnt*.log; \
	$(MAKE) abstracts-equal abstracts-equal-bad || status=1; \
	exit $$status

# The released layouts rebuild exactly: their final DEFs carry the checksums of
# release 3.0's layout run (runs/release3.rst)
RELEASE_DEF_SHA256_pnt := def7b86a62b3d486bd30fcdf628d115f3f86258396b48c9a193fb5af9063d779
RELEASE_DEF_SHA256_pnt_1200 := 1d3a326273a611014923b5ec27984bd507931594705ba50a924e94a9dc1439a9
RELEASE_DEF := $(BASE_GRADE_DIR)/flow/pnt_final.def
.PHONY: release-layout
release-layout:
	@test -f $(RELEASE_DEF) || { echo "release layout: FAIL, no $(RELEASE_DEF)"; exit 1; }
	@sum=$$(sha256sum $(RELEASE_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256_$(GRADE))" ]; then \
	  echo "release layout: PASS, $(RELEASE_DEF) has release 3.0's sha256 $$sum"; \
	else \
	  echo "release layout: FAIL, $(RELEASE_DEF) has sha256 $$sum, release 3.0 has $(RELEASE_DEF_SHA256_$(GRADE))"; exit 1; \
	fi

# The respin replaces release 1.2 in place only if its abstract is the same. The
# checksum is that of build/handoff/pnt.lef of both grades in the release 1.2 run
# (make signoff on a clean checkout of 5426f8f, the commit of release 1.2's figures).
RELEASE_LEF_SHA256 := 5df9a03c944f6bed66142569441100248e3227cf1072c9f9e20de757201ed7e0
ABSTRACTS := build/handoff/pnt.lef build/pnt_1200/handoff/pnt.lef
.PHONY: abstracts-equal abstracts-equal-bad
abstracts-equal:
	@for lef in $(ABSTRACTS); do test -f $$lef || { echo "abstracts: FAIL, no $$lef"; exit 1; }; done
	@for lef in $(ABSTRACTS); do \
	  sum=$$(sha256sum $$lef | cut -d' ' -f1); \
	  test "$$sum" = "$(RELEASE_LEF_SHA256)" || { echo "abstracts: FAIL, $$lef has sha256 $$sum, release 1.2 has $(RELEASE_LEF_SHA256)"; exit 1; }; \
	done
	@echo "abstracts: PASS, the abstracts of $(words $(ABSTRACTS)) levels equal release 1.2's (sha256 $(RELEASE_LEF_SHA256))"

# Move one pin of a copy by a manufacturing grid step, which the comparison must see
abstracts-equal-bad:
	mkdir -p build/abstracts_bad
	awk '/^ *PIN tx_in\[0\]/ {pin = 1} pin && /^ *RECT / && !moved {$$2 = $$2 + 0.001; moved = 1} {print}' \
	  build/pnt_1200/handoff/pnt.lef > build/abstracts_bad/pnt.lef
	! cmp -s build/pnt_1200/handoff/pnt.lef build/abstracts_bad/pnt.lef || { echo "abstracts: FAIL, the copy was not changed"; exit 1; }
	! $(MAKE) --no-print-directory abstracts-equal ABSTRACTS="build/abstracts_bad/pnt.lef" \
	  > build/abstracts_bad/check.log 2>&1 || { echo "abstracts: FAIL, a moved pin passed"; exit 1; }
	grep "abstracts: FAIL" build/abstracts_bad/check.log
	echo "abstracts: the comparison failed on a moved pin, as it must"
