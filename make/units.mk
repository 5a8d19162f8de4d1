# ============================================================================
# units.mk  Unit testbenches of the RTL blocks
# ============================================================================

.PHONY: unit-bench

unit-bench:
	scripts/unit_bench.sh
