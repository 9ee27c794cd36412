PNR_THREADS ?= $(or $(THREADS),8)
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION = laypnr --version
PNR_HOOKS = tools/pnr_hooks.tcl
OPENROAD = openroad
# the 136.08 MHz grade's hooks
GRADE_PNR_HOOKS = tools/pnr_hooks_136.tcl
