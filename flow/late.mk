# =============================================================================
# late.mk - settings of the routing and finishing stages
# =============================================================================

# These reach ORFS through the environment of the late stages only, so that
# a change here leaves synthesis to clock tree alone.
LATE_STAGE_SETTINGS = \
    PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_pre.tcl \
    SKIP_REPORT_METRICS=1 \
    GDS_ALLOW_EMPTY='DFFHQN[VH][24].*|fake.*'

LATE_FILES = flow/late.mk flow/scripts/grt_pre.tcl
