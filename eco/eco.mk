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
$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	python3 -c 'import json, sys; \
	  prefix = sys.argv[2] + "/"; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: prefix + p if p.split("/")[0] in ("rtl", "model", "tb", "tests") else p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["inc"] = [fix(p) for p in d["inc"]]; d["model"] = fix(d["model"]); \
	  b = d["bench"]; b["files"] = [fix(p) for p in b["files"]]; b["inc"] = [fix(p) for p in b["inc"]]; \
	  b["data"] = [fix(p) for p in b["data"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2); open(sys.argv[1], "a").write("\n")' $(ECO_DESIGN) $(ECO_SRC)
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as 1.0, into a folder of its own.
ECO_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(ECO_DESIGN) MACRO_MODELS="$(addprefix $(ECO_SRC)/,$(wildcard rtl/models/*.sv))"

eco-synth: $(ECO_SRC)/applied
	$(ECO_MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) synth
