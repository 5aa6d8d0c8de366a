# CONTINUOUS INTEGRATION

CI_DIR := build/ci
CI_THREADS ?= 8
CI_STEPS := ci-function ci-eco-function ci-ready-function ci-survivors ci-parallel-src ci-place ci-checks ci-faults ci-equivalence ci-early \
  ci-floorplan grades-ci
PLACED_DEF := build/flow/results/asap7/$(TOP)/base/3_place.odb.def
PLACED_NETLIST := $(CI_DIR)/placed.v

# The steps run in order and the first failure ends the run. Each step is a target of its own, so that it can
# be repeated alone.
.PHONY: ci $(CI_STEPS)
ci:
	@mkdir -p $(CI_DIR)
	@: > $(CI_DIR)/times.txt
	@start=$$(date +%s); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); status=0; \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  if [ $$status -eq 0 ]; then \
	    result=passed; passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-16s %6d s  %s\n' $$step $$seconds $$result >> $(CI_DIR)/times.txt; \
	  [ $$status -eq 0 ] || break; \
	done; \
	printf '%-16s %6d s\n' total $$(( $$(date +%s) - start )) >> $(CI_DIR)/times.txt; \
	echo "==== times"; \
	cat $(CI_DIR)/times.txt; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SIGN-OFF OF THE SOURCES

# The verdict is taken from the last line as well as from the exit code.
signoff_verdict = tail -1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) ' \
  || { echo "signoff ended with: $$(tail -1 $(1))"; exit 1; }

ci-function:
	@mkdir -p $(CI_DIR)
	signoff validate signoff/pec.toml
	signoff run signoff/pec.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci \
	  2>&1 | tee $(CI_DIR)/function.log
	@$(call signoff_verdict,$(CI_DIR)/function.log)

# RELEASE 1.1 FUNCTION
# The ECO's patched copy of the sources gets the same function checks as 1.0, and its narrow-pulse vectors
# must fail on the 1.0 RTL and pass on the patched RTL.
ci-eco-function: eco-src
	signoff validate signoff/pec_eco1.toml
	signoff run signoff/pec_eco1.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_eco_ci \
	  2>&1 | tee $(CI_DIR)/eco_function.log
	@$(call signoff_verdict,$(CI_DIR)/eco_function.log)
	$(MAKE) --no-print-directory eco-vectors-check
	$(MAKE) --no-print-directory check-narrow-proof

# RELEASE 1.6 FUNCTION
# The copy with the TREADY gate gets the same function checks as 1.1, every grade's configuration of it is read,
# and the project's own tests of the gate must pass on the copy and fail with the 1.1 RTL. The copy's bench at
# each grade's period, and its latency and gate checks, which the gate does not touch and which take five
# minutes, run in make signoff, not here.
ci-ready-function: ready-src
	for variant in $(READY_VARIANTS); do signoff validate signoff/pec_$$variant.toml; done
	signoff run signoff/pec_ready.toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_ready_ci 2>&1 | tee $(CI_DIR)/ready_function.log
	@$(call signoff_verdict,$(CI_DIR)/ready_function.log)
	$(MAKE) --no-print-directory $(filter-out ready-check-latency ready-check-clock-gates,$(READY_SOURCE_CHECKS))

# MUTANT SURVIVORS
# The extra bench and the proofs for the survivors of the seed 2 and 3 draws, each with its fault target.
ci-survivors: eco-src
	$(MAKE) --no-print-directory check-survivor-tests check-survivor-tests-fault check-survivor-proofs \
	  check-survivor-proofs-fault check-survivor-proofs-eco1

# PARALLEL MAKE
# The patched copy made by makes side by side equals a serial make's, and the check fails on a changed copy.
ci-parallel-src:
	$(MAKE) --no-print-directory check-parallel-src check-parallel-src-fault

# SPEED GRADES
# The four grades' steps run side by side, each flow, synthesis, sign-off and equivalence run on 3 threads (equivalence takes CI_THREADS), so
# that together they stay within the machine's 15 cores. All need the patched copy, which makes side by side
# build safely. The output of each grade is kept together.
GRADES_CI_THREADS := 3
grades-ci:
	$(MAKE) --no-print-directory -j $(words $(GRADES)) --output-sync=recurse $(addsuffix -ci,$(GRADES)) \
	  $(addsuffix .threads=$(GRADES_CI_THREADS),$(GRADES)) SYNTH_THREADS=$(GRADES_CI_THREADS) \
	  CI_THREADS=$(GRADES_CI_THREADS)

# PLACEMENT

ci-place: $(PLACED_DEF)

$(PLACED_DEF): $(STAGE_DIR)/place.done
	$(ORFS) $(notdir $@)

# FLOW CHECKS

# The clock gates' falling CLK to GCLK arc holds only when ENA | !ENA & SE. Once shift mode holds SE at 1, the
# timer takes that arc for a constant and no register gets scan_clk. The checks therefore read copies of the
# libraries without the condition, as sign-off's timing does.
$(CI_DIR)/flow.sh: $(STAGE_DIR)/place.done
	@mkdir -p $(CI_DIR)/liberty
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES print-MACRO_ROWS_HALO_X \
	  print-MACRO_ROWS_HALO_Y | sed -E 's/^([A-Z_]+): *(.*)$$/export \1="\2"/' > $@.new
	source $@.new; \
	copies=; \
	for lib in $$LIB_FILES; do \
	  copy=$(CURDIR)/$(CI_DIR)/liberty/$$(basename $$lib .gz); \
	  zcat -f $$lib | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $$copy; \
	  copies="$$copies $$copy"; \
	done; \
	echo "export LIB_FILES=\"$$copies\"" >> $@.new
	mv $@.new $@

# openroad reads the placed DEF, because it cannot read the flow's database.
check_placed = source $(CI_DIR)/flow.sh && PLACED_DEF=$(1) CHECK_SDC=$(2) PLACED_NETLIST=$(4) \
  openroad -no_init -no_splash -threads $(3) -exit flow/check_placed.tcl

ci-checks: $(PLACED_DEF) $(CI_DIR)/flow.sh
	rm -f $(PLACED_NETLIST)
	for sdc in $(SDC_FILES); do \
	  netlist=; \
	  [ $$sdc != $(FUNC_SDC) ] || netlist=$(PLACED_NETLIST); \
	  ( $(call check_placed,$(PLACED_DEF),$$sdc,4,$$netlist) > $(CI_DIR)/check_$$(basename $$sdc .sdc).log 2>&1 ) & \
	done; \
	wait
	status=0; \
	for sdc in $(SDC_FILES); do \
	  log=$(CI_DIR)/check_$$(basename $$sdc .sdc).log; \
	  echo "$$sdc:"; \
	  grep -E '^(PASS|FAIL|INFO)  |^check_placed:|^Error|^\[ERROR' $$log || true; \
	  tail -1 $$log | grep -qx 'check_placed: every check passed' || status=1; \
	done; \
	exit $$status

# Each check must fail on a copy of the layout or of the constraints with one kind of fault, and no other check
# may fail there.
CI_FAULTS := misspelled_port.sdc:objects no_input_delay.sdc:constrained bad_macros.def:macros open_supply.def:supply

ci-faults: $(PLACED_DEF) $(CI_DIR)/flow.sh
	rm -rf $(CI_DIR)/faults
	python3 scripts/make_bad_inputs.py --def $(PLACED_DEF) --sdc $(FUNC_SDC) --out $(CI_DIR)/faults
	for fault in $(CI_FAULTS); do \
	  input=$(CI_DIR)/faults/$${fault%:*}; \
	  if [[ $$input == *.sdc ]]; then layout=$(PLACED_DEF); sdc=$$input; else layout=$$input; sdc=$(FUNC_SDC); fi; \
	  ( $(call check_placed,$$layout,$$sdc,2,) > $$input.log 2>&1 ) & \
	done; \
	wait
	for fault in $(CI_FAULTS); do \
	  input=$(CI_DIR)/faults/$${fault%:*}; \
	  group=$${fault#*:}; \
	  echo "$$input:"; \
	  grep -E '^FAIL  ' $$input.log || true; \
	  if ! tail -1 $$input.log | grep -Eq '^check_placed: [0-9]+ checks failed'; then \
	    echo "the checks did not end with a failure on $$input"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL  $$group: " $$input.log || grep '^FAIL  ' $$input.log | grep -vq "^FAIL  $$group: "; then \
	    echo "$$input must fail the $$group check and no other"; exit 1; \
	  fi; \
	done

# EQUIVALENCE

ci-equivalence: EQUIVALENCE_THREADS = $(CI_THREADS)
ci-equivalence: $(PLACED_NETLIST)
	$(EQUIVALENCE_RUN) $(PLACED_NETLIST) $(CI_DIR)/equivalence $(SYNTH_DIR)/stages

$(PLACED_NETLIST):
	@echo "$@ is written by ci-checks"; exit 1

# EARLY SIGN-OFF AND FLOORPLAN

CI_CONFIG ?= signoff/pec.toml
CI_EARLY_OUT ?= build/signoff_early_ci

ci-early: $(PLACED_DEF)
	signoff run $(CI_CONFIG) -j $(CI_THREADS) --early $(PLACED_DEF) --out $(CI_EARLY_OUT) \
	  2>&1 | tee $(CI_DIR)/early.log
	@$(call signoff_verdict,$(CI_DIR)/early.log)

ci-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

# STAGE TIMING

# Worst setup slack into each pipeline stage of the placed design at SS, from the functional constraints with
# placement parasitics. The stages that the latency work merged (INL address, edge word) are among them.
STAGE_TIMING_OUT ?= build/stage_timing.txt
# The narrow filter's cone exists from release 1.1 on, and 1.0 reports no such row.
STAGE_CONES ?= 0

.PHONY: stage-timing
stage-timing: $(PLACED_DEF) $(CI_DIR)/flow.sh
	source $(CI_DIR)/flow.sh && STAGE_CONES=$(STAGE_CONES) STAGE_DEF=$(PLACED_DEF) STAGE_SDC=$(FUNC_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/stage_timing.tcl > $(STAGE_TIMING_OUT).log 2>&1 \
	  || { tail -20 $(STAGE_TIMING_OUT).log; exit 1; }
	grep -E '^(stage|FAIL|STAGE)|^[a-z_0-9]+ +-?[0-9]' $(STAGE_TIMING_OUT).log > $(STAGE_TIMING_OUT)
	cat $(STAGE_TIMING_OUT)
