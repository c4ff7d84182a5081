# Flow settings, by stage

# Synthesis
SYNTH_OPTIONS := -nowidelut

# Place and route
PNR_DEVICE := --85k --package CABGA554 --speed 7
PNR_OPTIONS := --placer static --tmg-ripup
PNR_THREADS := 2
# Seed 1 of image A did not finish routing inside the time limit at 903d1e5, while seed 2
# met every clock in both images with the shells matching
PNR_SEED := 2
RELEASE_SEEDS := 1 2 3 4
# Minutes before a run is stopped and failed. Image A routed in 40 to 65 minutes, one thread
# per run on a shared machine.
PNR_TIME_LIMIT := 75

# Out-of-context unit runs
OOC_FREQ := 120
