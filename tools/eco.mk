# The ECO routes its nets in a scratch layout session of its own (flow/eco_route.tcl), which appends the log
# file and the script to this command.
export LAYOUT_BATCH = laypnr -threads $(THREADS) -no_splash -exit -log
export HOOK_ECO_ROUTE := tools/eco_route_hook.tcl

# The scratch session's router cures antennas with metal alone, since cells that it added would not reach the
# ECO's database.
export ECO_DETAILED_ROUTE_OPTIONS := -bridge_antennas
