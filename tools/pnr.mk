# LAYOUT TOOLS
# The router runs every layout stage with a fixed thread count, so that runs repeat exactly. Global
# and detailed routing get more threads than the other stages.
PNR_THREADS   ?= 4
ROUTE_THREADS ?= 8
PNR_HOOKS     := tools/pnr_hooks.tcl

# Routed layouts are extracted by OpenROAD from the DEF, as sign-off extracts them. laypnr's own extraction
# read the top's worst setup path 19 ps better than sign-off on run 14.
EXTRACT_RUN := openroad -exit -no_splash -threads 1

PNR_VERSION   := $(shell laypnr -version 2>/dev/null | head -n 1)
PNR_RUN       := FLOW_ROUTER_HOOKS=$(PNR_HOOKS) FLOW_EXTRACTOR='$(EXTRACT_RUN)' laypnr -exit -no_splash -no_init -threads $(PNR_THREADS)
ROUTE_RUN     := FLOW_ROUTER_HOOKS=$(PNR_HOOKS) FLOW_EXTRACTOR='$(EXTRACT_RUN)' laypnr -exit -no_splash -no_init -threads $(ROUTE_THREADS)

# OpenROAD reads the DEF for the floorplan check and draws the pictures.
LAYOUT_CHECK_RUN := openroad -exit -no_splash -threads 1
PICTURE_RUN      := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1
