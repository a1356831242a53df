# Simulator command lines of the power estimate's workload run, which
# writes SAIF. The build fills in {files}, {top}, {timescale} and {build}
# (its folder), the run {build} and {plusargs}. Registers start at random
# values, as in sign-off's power run.
POWER_SIM_BUILD = $(SIM) verilate --binary --timing --threads 4 -j 4 --trace-saif --trace-underscore \
    --timescale-override {timescale} --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --Mdir {build} --top-module {top} -f {files} -o bench
POWER_SIM_RUN = {build}/bench {plusargs} +verilator+rand+reset+2 +verilator+seed+1
