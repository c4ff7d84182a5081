# Flow settings, by stage

# Synthesis
SYNTH_OPTIONS := -nowidelut

# Place and route
PNR_DEVICE := --85k --package CABGA554 --speed 7
PNR_OPTIONS := --placer static --tmg-ripup
PNR_THREADS := 2
PNR_SEED := 1
RELEASE_SEEDS := 1 2 3 4
# Minutes before a run is stopped and failed. Image A routed in 40 to 65 minutes, one thread
# per run on a shared machine.
PNR_TIME_LIMIT := 75

# Out-of-context unit runs
OOC_FREQ := 120
