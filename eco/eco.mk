# RELEASE 1.1: FUNCTIONAL ECO ON THE 1.0 ROUTED DATABASE
#
# The 1.0 sources stay as they are, so that make keeps rebuilding the 1.0 database bit for bit. The ECO's
# sources are a copy of rtl/, model/, tb/, tests/ and design.json under build/eco/src, with every eco/*.patch
# applied in name order. The copy's design.json names the copied files.

ECO_NAME := eco1
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests design.json
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.sha256: FORCE
	$(call write_stamp,$$(find $(ECO_COPIED) -type f ! -name '*.pyc' | sort) $(ECO_PATCHES) eco/eco.mk,)

# The copy's design.json gets the prefix on every path that names a copied file.
# The copy is made in a folder of its own process, and swapped in under a lock. Two makes that both find the copy
# out of date (two invocations side by side, each needing it) each make one, and the second to take the lock
# finds the copy of the same inputs already in place, keeps it and drops its own. A make reading the copy thus
# never sees a half-made one, nor one replaced while it reads. The copy's applied file holds the hash of the
# stamp that it was made from.
$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	new=$$(mktemp -d $(ECO_SRC).new.XXXXXX); \
	cp -r $(ECO_COPIED) $$new/; \
	find $$new -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $$new < $$patch; \
	done; \
	python3 -c 'import json, sys; \
	  prefix = sys.argv[2] + "/"; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: prefix + p if p.split("/")[0] in ("rtl", "model", "tb", "tests") else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["inc"] = [fix(p) for p in d["inc"]]; d["model"] = fix(d["model"]); \
	  b = d["bench"]; b["files"] = [fix(p) for p in b["files"]]; b["inc"] = [fix(p) for p in b["inc"]]; \
	  b["data"] = [fix(p) for p in b["data"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2); open(sys.argv[1], "a").write("\n")' $$new/design.json $(ECO_SRC); \
	sha256sum < $< > $$new/applied; \
	chmod 755 $$new; \
	flock $(ECO_DIR)/src.lock sh -c 'if cmp -s "$$1/applied" "$$2/applied"; then \
	    echo "the copy of these inputs is in place already"; rm -rf "$$2"; touch "$$1/applied"; \
	  else \
	    old=$$1.old.$$$$; if [ -d "$$1" ]; then mv "$$1" "$$old"; fi; mv "$$2" "$$1"; rm -rf "$$old"; \
	  fi' swap $(ECO_SRC) $$new

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as 1.0, into a folder of its own, but for the setup margin. Only the
# changed registers' cones are taken from this netlist, and they meet a placed database whose clock
# skew and wires are fixed, so the narrow filter is mapped against a tighter clock.
ECO_SYNTH_MARGIN_PS ?= 200
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) MACRO_MODELS="$(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))"

eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_MARGIN_PS=$(ECO_SYNTH_MARGIN_PS) synth

# LAYOUT ECO ON THE 1.0 DATABASE
# Stages on the routed 1.0 database, each saved as a database of its own under the flow variant eco1:
# the patch (scripts/eco_patch.py), its cells placed with the start cells locked and routed incrementally
# (eco/eco_functional.tcl), fill (eco/eco_fill.tcl), then the flow's final report and GDS steps.
ECO_RESULTS := build/flow/results/asap7/$(TOP)/$(ECO_NAME)
ECO_STAGE_DIR := $(ECO_DIR)/stages
ECO_START := build/flow/results/asap7/$(TOP)/base
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_NAME) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_DIR)/pec.v
ECO_THREADS ?= 8

# The filter's cells are seeded west of the first x, and no new cell is placed east of the second, in um
# (eco/eco_functional.tcl).
ECO_EAST_LIMIT_UM ?= 142.0
ECO_EAST_KEEPOUT_UM ?= 145.5

# The cone is cut at registers, macros, ports and the 1.0 next word that the RTL patch keeps, so that
# the new logic never waits on a slower database net of the same function.
ECO_PATCH_OPTIONS ?= --reuse boundary --keep-nets u_output.code_wide u_output.suppress_wide

.PHONY: eco eco-patch eco-route eco-fill

eco: $(ECO_STAGE_DIR)/final.done

eco-patch: $(ECO_STAGE_DIR)/patch.done
eco-route: $(ECO_STAGE_DIR)/route.done
eco-fill: $(ECO_STAGE_DIR)/fill.done

$(ECO_STAGE_DIR)/start.sha256: $(STAGE_DIR)/gds.done FORCE
	$(call write_stamp,$(ECO_START)/6_final.odb $(ECO_START)/6_final.sdc $(ECO_START)/6_final.def,)

$(ECO_STAGE_DIR)/start.done: $(ECO_STAGE_DIR)/start.sha256
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	touch $@

$(ECO_STAGE_DIR)/patch.sha256: $(ECO_STAGE_DIR)/start.done eco-synth FORCE
	$(call write_stamp,$(ECO_START)/6_final.def $(ECO_SYNTH_DIR)/pec.v scripts/eco_patch.py $(ECO_STAGE_DIR)/start.sha256,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(ECO_PATCH_OPTIONS))

$(ECO_STAGE_DIR)/patch.done: $(ECO_STAGE_DIR)/patch.sha256
	python3 scripts/eco_patch.py --def $(ECO_START)/6_final.def --netlist $(ECO_SYNTH_DIR)/pec.v \
	  --liberty $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) --prefix $(ECO_NAME) $(ECO_PATCH_OPTIONS) \
	  --tcl $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/patch.txt
	touch $@

$(ECO_STAGE_DIR)/route.sha256: $(ECO_STAGE_DIR)/patch.done FORCE
	$(call write_stamp,$(ECO_DIR)/patch.tcl eco/eco_functional.tcl flow/config.mk $(SDC_FILES) $(ECO_STAGE_DIR)/patch.sha256,threads $(ECO_THREADS) east $(ECO_EAST_LIMIT_UM) $(ECO_EAST_KEEPOUT_UM))

$(ECO_STAGE_DIR)/route.done: $(ECO_STAGE_DIR)/route.sha256
	rm -f $(ECO_RESULTS)/eco_1_place.odb $(ECO_RESULTS)/eco_2_route.odb
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/eco/eco_functional.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  PEC_ECO_PATCH=$(CURDIR)/$(ECO_DIR)/patch.tcl PEC_ECO_EAST_LIMIT=$(ECO_EAST_LIMIT_UM) \
	  PEC_ECO_EAST_KEEPOUT=$(ECO_EAST_KEEPOUT_UM) run
	test -f $(ECO_RESULTS)/eco_2_route.odb
	touch $@

$(ECO_STAGE_DIR)/fill.sha256: $(ECO_STAGE_DIR)/route.done FORCE
	$(call write_stamp,eco/eco_fill.tcl $(ECO_STAGE_DIR)/route.sha256,)

$(ECO_STAGE_DIR)/fill.done: $(ECO_STAGE_DIR)/fill.sha256
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) RUN_SCRIPT=$(CURDIR)/eco/eco_fill.tcl RUN_LOG_NAME_STEM=eco_3_fill run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

$(ECO_STAGE_DIR)/final.sha256: $(ECO_STAGE_DIR)/fill.done FORCE
	$(call write_stamp,$(ECO_STAGE_DIR)/fill.sha256,)

$(ECO_STAGE_DIR)/final.done: $(ECO_STAGE_DIR)/final.sha256
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	touch $@

include eco/tests.mk
include eco/checks.mk

# ECO NETLIST AGAINST THE NEW NETLIST
# The patch is built by simulation, so the final netlist is proved equal to the resynthesized one register
# by register before sign-off reads it.
.PHONY: eco-equivalence
eco-equivalence: $(ECO_STAGE_DIR)/final.done
	$(MAKE) --no-print-directory equivalence-pairs PAIRS_GOLDEN=$(ECO_SYNTH_DIR)/pec.v \
	  PAIRS_NETLIST=$(ECO_RESULTS)/6_final.v FINAL_NETLIST=$(ECO_RESULTS)/6_final.v PAIRS_DIR=$(ECO_DIR)/equivalence

include eco/proof.mk
include eco/lane_proof.mk

# PARALLEL MAKE
# The copy built by two makes side by side, and by one make -j of two targets that need it, against the copy
# of a serial make (scripts/check_parallel_src.sh); the fault target changes a file of a parallel copy and must
# fail.
.PHONY: check-parallel-src check-parallel-src-fault
check-parallel-src:
	scripts/check_parallel_src.sh --work build/parallel_src

check-parallel-src-fault:
	if scripts/check_parallel_src.sh --fault --work build/parallel_src_fault; then \
	  echo "the check passed a changed copy"; exit 1; fi
	echo "the check failed on a changed copy, as it must"
