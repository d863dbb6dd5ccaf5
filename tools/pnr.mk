# Place-and-route tool and how it is started

PNR ?= laypnr
PNR_FLAGS ?= -exit -no_splash -threads 8
PNR_RUN = $(PNR) $(PNR_FLAGS)
