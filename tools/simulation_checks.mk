# Simulator of the reset and scan shift checks (scripts/checks.mk)

SIM_TOOL := poppy

# $(call simulate,TOP,FILES AND OPTIONS): compiles and runs at once, in four
# states, and exits 1 on $error, $fatal or a failed assertion. Specify blocks
# are off, because the cell models' delays are all zero.
simulate = $(PINNED) $(SIM_TOOL) sim -nospecify --top $(1) --threads $(THREADS) $(2)
