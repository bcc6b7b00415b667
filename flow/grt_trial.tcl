# ==========================================================================
# grt_trial.tcl: global route of the placed top, congestion only
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_STAGE).odb $::env(TRIAL_STAGE).sdc
source $::env(FASTROUTE_TCL)

# The trial keeps going past overflow so that the whole map is seen.
global_route -allow_congestion -congestion_report_file $::env(TRIAL_REPORT) -verbose
write_db $::env(RESULTS_DIR)/5_1_grt_trial.odb
write_guides $::env(RESULTS_DIR)/5_1_grt_trial.guide
