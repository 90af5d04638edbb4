# Top-level testbench in the RTL simulator

bench:
	tests/run_bench.sh
.PHONY: bench
