PNR_THREADS ?= 8
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
export PNR_HOOKS = tools/pnr_hooks
PNR_HOOK_FILES = $(wildcard tools/pnr_hooks/*.tcl)
