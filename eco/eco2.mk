# SETTINGS

ECO2_BUILD        ?= build/fandango_eco2
ECO2_BASE_ODB     ?= build/fandango_eco/6_final.odb
ECO2_SYNTH        ?= $(ECO2_BUILD)/1_synth.v
ECO2_FROZEN_SYNTH ?= build/fandango/1_synth.v
ECO2_RTL_PATCH    ?= eco/eco2_rtl.patch
ECO2_BENCH_PATCH  ?= eco/eco2_bench.patch
ECO2_SWEEP        := core_reset_sweep
ECO2_RUNS         := +test=$(ECO2_SWEEP)
ECO2_SRC          := $(ECO2_BUILD)/src
ECO2_FILELIST     := $(ECO2_SRC)/files.f
ECO2_DESIGN       := $(ECO2_BUILD)/design.json
ECO2_FROZEN_DESIGN := $(ECO2_BUILD)/design_frozen_rtl.json
ECO2_STAMPS       := $(ECO2_BUILD)/stamps
ECO2_REPORTS      := $(ECO2_BUILD)/reports
ECO2_STAMP         = $(PYTHON) flow/stamp.py $@
ECO2_CONFIG       ?= signoff/fandango_eco2.toml
ECO2_SIGNOFF_OUT  ?= build
ECO2_SIGNOFF_VARS  = -D eco_build=$(patsubst %/,%,$(dir $(ECO2_BASE_ODB))) -D eco2_build=$(ECO2_BUILD)

-include eco/eco2_layout.mk

.PHONY: eco2_src eco2_synth eco2_cells eco2_bench eco2_sweep_frozen
eco2_src: $(ECO2_DESIGN) $(ECO2_FROZEN_DESIGN)
eco2_synth: $(ECO2_BUILD)/1_synth.v

# PATCHED SOURCES
# The copy is redone whenever a patch or a frozen source changes. Hunks must apply without fuzz, so that a
# patch written against other RTL stops here rather than landing in the wrong place. patch takes an empty file
# without complaint, so the copy must differ from the frozen sources in both folders.
$(ECO2_STAMPS)/src.sha: FORCE
	@$(ECO2_STAMP) --files eco/eco2.mk $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) \
	  $(sort $(wildcard rtl/* tb/*.sv tb/models/*))

$(ECO2_FILELIST): $(ECO2_STAMPS)/src.sha
	rm -rf $(ECO2_SRC) $(ECO2_SRC).part
	mkdir -p $(ECO2_SRC).part
	cp -R rtl tb $(ECO2_SRC).part/
	patch -d $(ECO2_SRC).part -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO2_RTL_PATCH)) < /dev/null
	patch -d $(ECO2_SRC).part -p1 --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO2_BENCH_PATCH)) < /dev/null
	@for folder in rtl tb; do \
	  if diff -rq $$folder $(ECO2_SRC).part/$$folder > /dev/null; then \
	    echo "eco2: the patches leave $$folder/ as it is"; exit 1; \
	  fi; \
	done
	sed -e '/^[[:space:]]*$$/d' -e '/^[[:space:]]*#/d' -e '\#^[[:space:]]*//#d' -e 's#^[[:space:]]*#$(ECO2_SRC)/#' \
	  rtl/files.f > $(ECO2_SRC).part/files.f
	mv $(ECO2_SRC).part $(ECO2_SRC)

# DESIGN DESCRIPTIONS
# The third revision's, and one of the frozen RTL with the patched bench for the sweep alone.
$(ECO2_STAMPS)/design.sha: FORCE $(ECO2_FILELIST)
	@$(ECO2_STAMP) --files eco/eco2.mk eco/eco2_design.py design.json \
	  --set ECO2_SRC=$(ECO2_SRC) "ECO2_RUNS=$(ECO2_RUNS)" "PATCHES=$(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH)"

$(ECO2_DESIGN): $(ECO2_STAMPS)/design.sha
	$(PYTHON) eco/eco2_design.py --rtl-from $(ECO2_SRC) --bench-from $(ECO2_SRC) \
	  $(addprefix --run ,$(ECO2_RUNS)) --patches $(ECO2_RTL_PATCH) $(ECO2_BENCH_PATCH) --out $@

$(ECO2_FROZEN_DESIGN): $(ECO2_STAMPS)/design.sha
	$(PYTHON) eco/eco2_design.py --bench-from $(ECO2_SRC) $(addprefix --run ,$(ECO2_RUNS)) --only-added-runs \
	  --patches $(ECO2_BENCH_PATCH) --out $@

# REFERENCE NETLIST
# The base's own synthesis rule on the patched copy, so that every setting is the base's. flow/flow.mk is read
# alone here, since the full Makefile would find this rule again for the same file.
$(ECO2_BUILD)/1_synth.v: FORCE $(ECO2_FILELIST)
	@$(MAKE) --no-print-directory -f flow/flow.mk synth BUILD_DIR=$(ECO2_BUILD) RTL_FILELIST=$(ECO2_FILELIST)

# Instances by cell against the frozen netlist, and the registers that only one of them has
ECO2_CELLS = awk 'NF == 3 && $$3 == "(" { count[$$1]++ } END { for (cell in count) print cell, count[cell] }' $(1) | sort
ECO2_FLOPS = awk 'NF == 3 && $$3 == "(" && $$1 ~ /^DFF/ { print $$2 }' $(1) | sort

eco2_cells: $(ECO2_SYNTH)
	@test -s $(ECO2_FROZEN_SYNTH) || { echo "eco2_cells: no frozen netlist at $(ECO2_FROZEN_SYNTH)"; exit 1; }
	@mkdir -p $(ECO2_REPORTS)
	$(call ECO2_CELLS,$(ECO2_FROZEN_SYNTH)) > $(ECO2_REPORTS)/cells_frozen.txt
	$(call ECO2_CELLS,$(ECO2_SYNTH)) > $(ECO2_REPORTS)/cells_eco2.txt
	$(call ECO2_FLOPS,$(ECO2_FROZEN_SYNTH)) > $(ECO2_REPORTS)/flops_frozen.txt
	$(call ECO2_FLOPS,$(ECO2_SYNTH)) > $(ECO2_REPORTS)/flops_eco2.txt
	@{ echo "frozen netlist  $(ECO2_FROZEN_SYNTH)"; echo "third revision  $(ECO2_SYNTH)"; echo; \
	  printf '%-28s %8s %8s %7s\n' cell frozen eco2 change; \
	  join -a 1 -a 2 -e 0 -o 0,1.2,2.2 $(ECO2_REPORTS)/cells_frozen.txt $(ECO2_REPORTS)/cells_eco2.txt | \
	    awk '{ frozen += $$2; eco2 += $$3; if ($$2 != $$3) printf "%-28s %8d %8d %+7d\n", $$1, $$2, $$3, $$3 - $$2 } \
	      END { printf "%-28s %8d %8d %+7d\n", "all instances", frozen, eco2, eco2 - frozen }'; \
	  echo; echo "registers only in the frozen netlist"; \
	  comm -23 $(ECO2_REPORTS)/flops_frozen.txt $(ECO2_REPORTS)/flops_eco2.txt | sed 's/^/  /'; \
	  echo "registers only in the third revision"; \
	  comm -13 $(ECO2_REPORTS)/flops_frozen.txt $(ECO2_REPORTS)/flops_eco2.txt | sed 's/^/  /'; \
	  echo; echo "synthesis: $$(cat $(dir $(ECO2_SYNTH))logs/1_synth.time)"; } > $(ECO2_REPORTS)/eco2_cells.txt
	@cat $(ECO2_REPORTS)/eco2_cells.txt

# BENCH
# Every run of the base and the sweep on the patched RTL, through sign-off.
eco2_bench: $(ECO2_DESIGN)
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) $(ECO2_SIGNOFF_VARS) \
	  --out $(ECO2_SIGNOFF_OUT)/signoff_eco2_bench

# The sweep must fail on the frozen RTL in its own run, with the sweep's own count of failed cases, while design
# passes and lock passes or has no lock beside the checkout to compare (as in CI). Any other outcome fails this
# target, a sweep that passes included.
ECO2_FROZEN_OUT = $(ECO2_SIGNOFF_OUT)/signoff_eco2_sweep_frozen
ECO2_FROZEN_LOG = $(CHECKS_DIR)/eco2_sweep_frozen.log

eco2_sweep_frozen: $(ECO2_FROZEN_DESIGN) | $(CHECKS_DIR)
	@rm -rf $(ECO2_FROZEN_OUT)
	@timeout $(CHECK_TIMEOUT) signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	  $(ECO2_SIGNOFF_VARS) -D eco2_design=$(ECO2_FROZEN_DESIGN) --out $(ECO2_FROZEN_OUT) > $(ECO2_FROZEN_LOG) 2>&1; \
	status=$$?; sweep=$(ECO2_FROZEN_OUT)/bench/run.test=$(ECO2_SWEEP).log; \
	grep -e '^PASS' -e '^FAIL' -e '^ *fail ' -e '^SIGNOFF' $(ECO2_FROZEN_LOG) | cut -c 1-240; \
	grep -s '^SWEEP' $$sweep; \
	if [ $$status -ne 1 ] || ! grep -qE '^(PASS  |N/A   )lock' $(ECO2_FROZEN_LOG) || \
	  ! grep -q '^PASS  design' $(ECO2_FROZEN_LOG) || \
	  ! grep -qF 'fail run/test=$(ECO2_SWEEP): BENCH FAIL $(ECO2_SWEEP)' $(ECO2_FROZEN_LOG) || \
	  ! grep -sqE '^SWEEP cases [0-9]+ failed [1-9]' $$sweep; then \
	  echo "eco2_sweep_frozen: FAIL, the sweep did not fail on the frozen RTL as expected" \
	    "(exit status $$status), see $(ECO2_FROZEN_LOG)"; \
	  exit 1; \
	fi; \
	echo "eco2_sweep_frozen: the sweep fails on the frozen RTL, as expected"
