# Mask comparison of a metal-only change against the grade's release
#
# The level's GDS ($(GRADE_DIR)/flow/pnt_final.gds, with ECO set) must equal the release's
# ($(BASE_GRADE_DIR)/flow/pnt_final.gds) on every layer below M1 and on any layer outside
# the metal stack, flattened and XORed, texts and placed cells counted; from M1 up each
# layer is reported as same or differing. The GDS layer numbers of M1 and up are read
# from the platform's technology LEF and KLayout files at each run. The targets read the
# two files as they are and build neither: a missing file fails.

# A Python with the KLayout module: the machine names it, else the EDA tools hold one
MASK_PYTHON ?= $(or $(PYTHON_EXE),$(wildcard /opt/eda/bin/python3),python3)
MASK_THREADS ?= 8
MASK_BASE_GDS ?= $(PROJECT_ROOT)/$(BASE_GRADE_DIR)/flow/pnt_final.gds
MASK_GDS ?= $(PROJECT_ROOT)/$(GRADE_DIR)/flow/pnt_final.gds
MASK_DIR ?= $(PROJECT_ROOT)/$(GRADE_DIR)/mask
# The library whose site a moved cell steps by
MASK_SITE_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MASK_COMPARE = $(MASK_PYTHON) $(PROJECT_ROOT)/scripts/mask_compare.py --platform $(PLATFORM_DIR) \
	--threads $(MASK_THREADS)
MASK_DAMAGE = $(MASK_PYTHON) $(PROJECT_ROOT)/scripts/mask_damage.py

.PHONY: mask-compare mask-compare-bad mask-compare-metal mask-compare-unit

mask-compare:
	@mkdir -p $(MASK_DIR)
	@$(if $(filter $(MASK_BASE_GDS),$(MASK_GDS)),echo "mask compare: with no ECO set the release of $(GRADE) is compared with itself";) \
	$(MASK_COMPARE) --base $(MASK_BASE_GDS) --change $(MASK_GDS) --report $(MASK_DIR)/compare.tsv \
	  2>&1 | tee $(MASK_DIR)/compare.log; test $${PIPESTATUS[0]} -eq 0

# A copy of the level's GDS with one logic cell moved by one site must fail, on layers below M1
mask-compare-bad:
	@rm -rf $(MASK_DIR)/bad && mkdir -p $(MASK_DIR)/bad
	@$(MASK_DAMAGE) $(MASK_GDS) $(MASK_DIR)/bad/pnt_final.gds --move-cell --site-lef $(MASK_SITE_LEF) \
	  | tee $(MASK_DIR)/bad/damage.log; test $${PIPESTATUS[0]} -eq 0 \
	  || { echo "mask-compare-bad: FAIL, no copy with a moved cell"; exit 1; }
	@$(MASK_COMPARE) --base $(MASK_BASE_GDS) --change $(MASK_DIR)/bad/pnt_final.gds \
	  --report $(MASK_DIR)/bad/compare.tsv > $(MASK_DIR)/bad/compare.log 2>&1; status=$$?; \
	grep "below M1 .* differs\|stack differ:\|^mask compare: .*only in the\|FAIL\|ERROR\|compared with" $(MASK_DIR)/bad/compare.log; \
	test $$status -eq 1 || { echo "mask-compare-bad: FAIL, the comparison ended with status $$status, not 1"; exit 1; }; \
	grep -q "below M1 .* differs (XOR" $(MASK_DIR)/bad/compare.log \
	  || { echo "mask-compare-bad: FAIL, no layer below M1 differs in the XOR"; exit 1; }; \
	moved=$$(sed -n 's/^mask damage: moved \([^ ]*\) from \(.*\) to \(.*\) (dbu.*/\1 at \3/p' $(MASK_DIR)/bad/damage.log); \
	grep -qF "only in the change: $$moved" $(MASK_DIR)/bad/compare.log \
	  || { echo "mask-compare-bad: FAIL, the moved cell ($$moved) is not named"; exit 1; }; \
	echo "mask-compare-bad: the copy with $$moved failed on layers below M1, as it must"

# A copy of the level's GDS with one wire added on M2 must pass and report M2 as differing
mask-compare-metal:
	@rm -rf $(MASK_DIR)/metal && mkdir -p $(MASK_DIR)/metal
	@$(MASK_DAMAGE) $(MASK_GDS) $(MASK_DIR)/metal/pnt_final.gds --add-rect M2 --platform $(PLATFORM_DIR) \
	  | tee $(MASK_DIR)/metal/damage.log; test $${PIPESTATUS[0]} -eq 0 \
	  || { echo "mask-compare-metal: FAIL, no copy with an added wire"; exit 1; }
	@$(MASK_COMPARE) --base $(MASK_BASE_GDS) --change $(MASK_DIR)/metal/pnt_final.gds \
	  --report $(MASK_DIR)/metal/compare.tsv > $(MASK_DIR)/metal/compare.log 2>&1; status=$$?; \
	grep " differs\|PASS\|FAIL\|ERROR\|compared with" $(MASK_DIR)/metal/compare.log; \
	test $$status -eq 0 || { echo "mask-compare-metal: FAIL, the comparison ended with status $$status, not 0"; exit 1; }; \
	grep -q "M2 drawing .* differs" $(MASK_DIR)/metal/compare.log \
	  || { echo "mask-compare-metal: FAIL, M2 is not reported as differing"; exit 1; }; \
	echo "mask-compare-metal: the copy with a wire added on M2 passed and reports M2, as it must"

# The comparison on small layouts made on the spot, with the platform's own layer files
mask-compare-unit:
	$(MASK_PYTHON) $(PROJECT_ROOT)/tests/unit/test_mask_compare.py --platform $(PLATFORM_DIR)
