PNR_THREADS ?= 8
PNR_RUN = laypnr -exit -no_splash -threads $(PNR_THREADS)
