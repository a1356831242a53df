SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis: tools/synth.tcl DESIGN FILE_LIST OUT_DIR
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_REF = $(SYNTH) ref --threads 4

# place and route: OpenROAD's command line and Tcl
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -exit

# equivalence: a job file made from tools/eqcheck.yaml.in
EQUIV_RUN = $(EQUIV) --config
EQUIV_TEMPLATE := tools/eqcheck.yaml.in

# log checks on a place-and-route run
PNR_LOG_CHECK = python3 tools/pnr_log_check.py

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIM) --version
