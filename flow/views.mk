# Hand-off views: GDS, abstract, timing models at SS, TT and FF, netlist, SPEF
# and mode constraints of one routed database.
#
# make views                                    A0 from build/tamarisk_hop/
# make views VIEWS_DB=build/b0_db VIEWS_OUT=build/views/b0

VIEWS_DB ?= build/tamarisk_hop
VIEWS_OUT ?= build/views/$(if $(filter build/b0_db,$(VIEWS_DB:/=)),b0,a0)
VIEWS_THREADS ?= 2
VIEWS_INPUTS := scripts/views/make_views.sh scripts/views/extract.tcl scripts/views/abstract.tcl \
	scripts/views/timing_model.tcl constraints/tamarisk_hop.sdc constraints/func.sdc constraints/shift.sdc

.PHONY: views
views: $(VIEWS_DB)/final.odb $(VIEWS_INPUTS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_THREADS=$(VIEWS_THREADS) scripts/views/make_views.sh $(VIEWS_DB) $(VIEWS_OUT)
