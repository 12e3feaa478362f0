PNR_THREADS ?= 8
# PNR_RUN_AT takes the thread count after it, for runs side by side.
PNR_RUN_AT = laypnr -exit -no_splash -threads
PNR_RUN = $(PNR_RUN_AT) $(PNR_THREADS)
export PNR_HOOKS = tools/pnr_hooks
PNR_HOOK_FILES = $(wildcard tools/pnr_hooks/*.tcl)
