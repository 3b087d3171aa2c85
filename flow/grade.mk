# Speed grade

# GRADE names a row of the grade table. The 1.1 GHz block, pnt, builds in
# build/ as released, and every other grade in build/GRADE/.
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE_TABLE := $(GRADE_ROOT)/constraints/pnt_grades.tcl
GRADE ?= pnt
ifeq ($(shell grep -cE '^ +$(GRADE) +\{ *$$' $(GRADE_TABLE)),0)
$(error speed grade '$(GRADE)' is not in $(GRADE_TABLE))
endif
export PNT_GRADE := $(GRADE)
GRADE_DIR := build$(if $(filter-out pnt,$(GRADE)),/$(GRADE))

# Field of the grade's row, read by the same Tcl as the constraints
grade_field = $(shell echo 'source $(GRADE_TABLE); puts $$grade($(1))' | PNT_GRADE=$(GRADE) tclsh)
