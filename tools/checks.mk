# Simulator command lines of the own checks. The scripts fill in {files}
# (a file list), {top}, {timescale} and {plusargs}.
CHECK_NETLIST_SIM = $(SIM) sim --threads 4 -nospecify -f {files} --top {top}
CHECK_BENCH_SIM = $(SIM) sim --threads 4 --timescale {timescale} -f {files} --top {top} {plusargs}
CHECK_NETLIST_BENCH_SIM = $(SIM) sim --threads 4 -nospecify --timescale {timescale} -f {files} --top {top} {plusargs}

# Unit tests also fill in {parameters}, with one UNIT_SIM_PARAMETER for
# each parameter.
UNIT_SIM = $(SIM) sim --threads 4 --timescale {timescale} -f {files} --top {top} {parameters} {plusargs}
UNIT_SIM_PARAMETER = -G{name}={value}

# OpenROAD command line of the flat IR-drop check, which fills in the script
CHECK_PNR = $(PNR) -exit

# Sequential check of the prefetch mutants. The scripts fill in {top},
# {libraries} (one --lib each), {stages}, {output}, {files} and {job}.
PREFETCH_REF = $(SYNTH) ref --threads 4 --top {top} {libraries} -o {output} {files}
PREFETCH_SYNTH = $(SYNTH) --threads 4 --top {top} {libraries} --same-polarity --stages {stages} -o {output} {files}
PREFETCH_EQUIV = $(EQUIV) --config {job}
PREFETCH_EQUIV_TEMPLATE = tools/eqcheck_sequential.yaml.in
