# HAND-OFF VIEWS
VIEWS_DIR     ?= build/views
BASE_DIR      ?= build/fandango
ECO_DIR       ?= $(or $(ECO_BUILD),build/fandango_eco)
ECO2_DIR      ?= $(or $(ECO2_BUILD),build/fandango_eco2)
ECO_FUNC_SDC  ?= eco/func.sdc
ECO_SHIFT_SDC ?= eco/shift.sdc
NUM_THREADS   ?= 8
VIEWS_PYTHON  ?= $(PYTHON_EXE)

VIEW_TIME     = /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(VIEW_OUT)/logs/$(1).time
VIEW_OPENROAD = $(call VIEW_TIME,$(1)) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) \
  -log $(VIEW_OUT)/logs/$(1).log

.PHONY: views views_base views_eco views_eco2 views_compare views_check views_check-fault

# The second stepping may differ from the first only in the south pins of the fill_ and dmd_ groups and in the
# budgets of the dmd_ inputs and rsp_ outputs. The third revision changes logic inside the block only, so its
# pins and budgets must be the second stepping's.
views: views_base views_eco views_eco2
	$(MAKE) --no-print-directory views_compare

# The revisions' views against each other, once each has been written
views_compare:
	$(VIEWS_PYTHON) tests/views_check.py $(VIEWS_DIR)/$(DESIGN)_eco --design $(DESIGN) --against $(VIEWS_DIR)/$(DESIGN)
	$(VIEWS_PYTHON) tests/views_check.py $(VIEWS_DIR)/$(DESIGN)_eco2 --design $(DESIGN) \
	  --against $(VIEWS_DIR)/$(DESIGN)_eco --unchanged

views_base: VIEW_SOURCE := $(BASE_DIR)
views_base: VIEW_OUT := $(VIEWS_DIR)/$(DESIGN)
views_base: VIEW_FUNC_SDC := constraints/func.sdc
views_base: VIEW_SHIFT_SDC := constraints/shift.sdc

views_eco: VIEW_SOURCE := $(ECO_DIR)
views_eco: VIEW_OUT := $(VIEWS_DIR)/$(DESIGN)_eco
views_eco: VIEW_FUNC_SDC := $(ECO_FUNC_SDC)
views_eco: VIEW_SHIFT_SDC := $(ECO_SHIFT_SDC)

views_eco2: VIEW_SOURCE := $(ECO2_DIR)
views_eco2: VIEW_OUT := $(VIEWS_DIR)/$(DESIGN)_eco2
views_eco2: VIEW_FUNC_SDC := $(ECO_FUNC_SDC)
views_eco2: VIEW_SHIFT_SDC := $(ECO_SHIFT_SDC)

# Every view is written again from the revision's final database. The folder is emptied first, so that a failed
# step never leaves old views beside new ones.
views_base views_eco views_eco2:
	@for file in $(VIEW_SOURCE)/6_final.odb $(VIEW_SOURCE)/6_final.gds $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC); do \
	  if [ ! -s $$file ]; then echo "$@: $$file is missing or empty; build the revision first" >&2; exit 1; fi; \
	done
	rm -rf $(VIEW_OUT)
	mkdir -p $(VIEW_OUT)/logs
	cp $(VIEW_SOURCE)/6_final.gds $(VIEW_OUT)/$(DESIGN).gds
	test -s $(VIEW_OUT)/$(DESIGN).gds
	VIEW_ODB=$(VIEW_SOURCE)/6_final.odb VIEW_SPEF=$(VIEW_OUT)/$(DESIGN)_ss.spef \
	  $(call VIEW_OPENROAD,spef) flow/views_spef.tcl
	cp $(VIEW_OUT)/$(DESIGN)_ss.spef $(VIEW_OUT)/$(DESIGN)_ff.spef
	VIEW_ODB=$(VIEW_SOURCE)/6_final.odb VIEW_OUT=$(VIEW_OUT) \
	  $(call VIEW_OPENROAD,abstract) flow/views_abstract.tcl
	for corner in ss ff; do \
	  VIEW_ODB=$(VIEW_SOURCE)/6_final.odb VIEW_SPEF=$(VIEW_OUT)/$(DESIGN)_$$corner.spef VIEW_OUT=$(VIEW_OUT) \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_FUNC_SDC) \
	    $(call VIEW_OPENROAD,timing_$$corner) flow/views_timing.tcl || exit 1; \
	done
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(VIEW_FUNC_SDC) || echo $(VIEW_SHIFT_SDC)); \
	  VIEW_ODB=$(VIEW_SOURCE)/6_final.odb VIEW_SPEF=$(VIEW_OUT)/$(DESIGN)_ss.spef VIEW_OUT=$(VIEW_OUT) \
	    VIEW_MODE=$$mode VIEW_SDC=$$sdc \
	    $(call VIEW_OPENROAD,sdc_$$mode) flow/views_sdc.tcl || exit 1; \
	done
	$(VIEWS_PYTHON) tests/views_check.py $(VIEW_OUT) --design $(DESIGN)

# CHECK OF THE VIEWS
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/$(DESIGN)
VIEWS_FAULT_DIR ?= build/views_fault

views_check:
	$(VIEWS_PYTHON) tests/views_check.py $(VIEWS_CHECK_DIR) --design $(DESIGN)

# Each fault breaks one view in a linked copy of the views and names the complaint that must come. sed and perl
# write a new file, so the views that the copy links to stay intact.
VIEW_FAULTS := lef_pin size lib_pin corner supply netlist_fill sdc_port budget unchanged_budget
view_break_lef_pin := perl -0pi -e 's/^  PIN rst_n\n.*?^  END rst_n\n//ms' $(DESIGN).lef
view_catch_lef_pin := LEF and netlist ports differ
view_break_size := sed -i 's/^  SIZE [0-9.]* BY/  SIZE 300.24 BY/' $(DESIGN).lef
view_catch_size := LEF size 300.24
view_break_lib_pin := sed -i '0,/pin("rst_n")/s//pin("rst")/' $(DESIGN)_ss.lib
view_catch_lib_pin := LEF and ss Liberty pins differ
view_break_corner := sed 's/library (\(.*\)_ss)/library (\1_ff)/' $(DESIGN)_ss.lib > $(DESIGN)_ff.lib.part && \
  mv $(DESIGN)_ff.lib.part $(DESIGN)_ff.lib
view_catch_corner := clock-to-output arcs at ff are over 80% of those at ss
view_break_supply := sed -i 's/pg_pin("VDD")/pin("VDD")/' $(DESIGN)_ff.lib
view_catch_supply := ff Liberty supply pins
view_break_netlist_fill := sed -i 's/^endmodule$$/FILLER_ASAP7_75t_R fill_fault ();\nendmodule/' $(DESIGN).v
view_catch_netlist_fill := netlist holds fill or tap cells
view_break_sdc_port := sed -i '0,/get_ports {hclk}/s//get_ports {hclock}/' $(DESIGN)_shift.sdc
view_catch_sdc_port := shift SDC names 1 ports that the LEF lacks
view_break_budget := sed -i '0,/^set_input_delay [0-9.]* \(-clock .* -max .*get_ports {sch_[^}]*}\]\)$$/s//set_input_delay 999.0000 \1/' \
  $(DESIGN)_func.sdc
view_catch_budget := budgets outside dmd_ inputs and rsp_ outputs changed
view_against_budget := --against $(VIEWS_CHECK_DIR)
# A dmd_ budget may change against the first stepping, but not between the second stepping and the third revision.
view_break_unchanged_budget := sed -i '0,/^set_input_delay [0-9.]* \(-clock .* -max .*get_ports {dmd_[^}]*}\]\)$$/s//set_input_delay 999.0000 \1/' \
  $(DESIGN)_func.sdc
view_catch_unchanged_budget := func SDC: 1 budgets changed
view_against_unchanged_budget := --against $(VIEWS_CHECK_DIR) --unchanged

define view_fault
rm -rf $(VIEWS_FAULT_DIR)/$(1) && mkdir -p $(VIEWS_FAULT_DIR) && cp -al $(VIEWS_CHECK_DIR) $(VIEWS_FAULT_DIR)/$(1)
cd $(VIEWS_FAULT_DIR)/$(1) && $(view_break_$(1))
@if $(VIEWS_PYTHON) tests/views_check.py $(VIEWS_FAULT_DIR)/$(1) --design $(DESIGN) $(view_against_$(1)) \
  > $(VIEWS_FAULT_DIR)/$(1).log 2>&1; \
then echo "views_check-fault: the check passed the copy with fault $(1)" >&2; exit 1; fi; \
grep -F '$(view_catch_$(1))' $(VIEWS_FAULT_DIR)/$(1).log || \
{ echo "views_check-fault: fault $(1) was not reported as '$(view_catch_$(1))'" >&2; exit 1; }; \
echo "views_check-fault: $(1) caught"

endef

views_check-fault:
	@test -s $(VIEWS_CHECK_DIR)/$(DESIGN).lef || { echo "$@: no views in $(VIEWS_CHECK_DIR); run make views first" >&2; exit 1; }
	$(VIEWS_PYTHON) tests/views_check.py $(VIEWS_CHECK_DIR) --design $(DESIGN) > $(VIEWS_FAULT_DIR).log 2>&1 || \
	  { echo "$@: the views in $(VIEWS_CHECK_DIR) fail the check before any fault" >&2; exit 1; }
	$(foreach fault,$(VIEW_FAULTS),$(call view_fault,$(fault)))
