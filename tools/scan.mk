# Simulator command of the scan shift test, included by tests/scan.mk
SCAN_SHIFT_SIM = $(POPPY_SIM) --top scan_shift_tb --seed 1 --threads 4 --build-threads 4
