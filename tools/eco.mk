# layout sessions of the ECO stage, with the layout tool's own ECO procedures
PNR_ECO_RUN = ECO_HOOKS=tools/eco_hooks.tcl $(PNR_RUN)

# line added to the equivalence job of the ECO netlist, so that its run
# repeats on a fixed thread count
EQUIV_ECO_THREADS = threads: 4
