# Routing, fill and the final database
#
# These settings reach the flow on its command line, for the routing and final
# stages only, so that the earlier stages' inputs stay as they are.

# The retry-buffer macro has an abstract only; its cell stays empty in the GDS.
ROUTE_VARS := GDS_ALLOW_EMPTY=fakeregfile.* PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pre_grt.tcl
