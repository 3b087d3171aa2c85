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
BASE_GRADE_DIR := build$(if $(filter-out pnt,$(GRADE)),/$(GRADE))

# ECO names a change in eco/, made on the grade's routed layout. The level builds in
# the grade's folder under that name, from a patched copy of the sources in build/ECO/src.
ECO ?=
ifneq ($(ECO),)
ifeq ($(wildcard $(GRADE_ROOT)/eco/$(ECO).patch),)
$(error ECO '$(ECO)' has no eco/$(ECO).patch)
endif
endif
GRADE_DIR := $(BASE_GRADE_DIR)$(if $(ECO),/$(ECO))
LEVEL := $(GRADE)$(if $(ECO),_$(ECO))
SOURCE_ROOT := $(if $(ECO),build/$(ECO)/src,.)
CHECK_DESIGN := $(if $(ECO),eco/$(GRADE)_$(ECO).json,design.json)
BENCH_INCLUDE := $(if $(ECO),-I$(SOURCE_ROOT) )-I.

# Field of the grade's row, read by the same Tcl as the constraints
grade_field = $(shell echo 'source $(GRADE_TABLE); puts $$grade($(1))' | PNT_GRADE=$(GRADE) tclsh)
