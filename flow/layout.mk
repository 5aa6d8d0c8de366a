# CLOCK TRUNK REPORT

# Reads the routed layout at SS, TT and FF, one session each, and fails on any missed clock target.
.PHONY: trunk_report
trunk_report: $(STAGE_DIR)/finish.done
	python3 scripts/trunk_report.py --out runs/trunk_report.txt
