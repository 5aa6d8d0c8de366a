# RELEASE 1.6: TREADY HELD LOW BY THE RESET PORTS
#
# The 1.1 sources with the patches of eco/ready applied after those of eco/, so that the releases before
# keep their inputs. The copy is made from the 1.1 copy (make eco-src) under build/ready/src, and its
# design.json names the copied files.

READY_DIR := build/ready
READY_SRC := $(READY_DIR)/src
READY_PATCHES := $(sort $(wildcard eco/ready/*.patch))
READY_DESIGN := $(READY_SRC)/design.json

.PHONY: ready-src

ready-src: $(READY_SRC)/applied

$(READY_DIR)/src.sha256: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_SRC)/applied $(READY_PATCHES) eco/ready/ready.mk,)

# The copy is made in a folder of its own and moved into place, so that a make reading it never sees half of one.
$(READY_SRC)/applied: $(READY_DIR)/src.sha256
	new=$$(mktemp -d $(READY_SRC).new.XXXXXX); \
	cp -r $(ECO_SRC)/. $$new/; \
	rm -f $$new/applied; \
	for patch in $(READY_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -f --no-backup-if-mismatch -d $$new < $$patch; \
	done; \
	sed -i 's#"$(ECO_SRC)/#"$(READY_SRC)/#' $$new/design.json; \
	sha256sum < $< > $$new/applied; \
	chmod 755 $$new; \
	old=$(READY_SRC).old.$$$$; if [ -d $(READY_SRC) ]; then mv $(READY_SRC) $$old; fi; mv $$new $(READY_SRC); rm -rf $$old
