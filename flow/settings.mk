# Flow settings, by stage

# Synthesis
SYNTH_OPTIONS := -nowidelut

# Place and route
PNR_DEVICE := --85k --package CABGA554 --speed 7
PNR_OPTIONS := --placer static --tmg-ripup
PNR_THREADS := 2
# Seed of the committed shell placement and of the committed image runs. On the shell of
# ec9ee44 the shell placement of seed 2 left every run it was tried with congested at the
# time limit, while seed 1 met every clock in both images with 1.0 ns of mgmt_clk slack
# (record "Shell placements on the joined management region")
PNR_SEED := 1
RELEASE_SEEDS := 1 2 3 4
# Minutes before a run is stopped and failed. At 903d1e5 the passing runs took 25 to 72
# minutes, one thread per run, eight runs side by side, and a run of image A with the RGMII
# shell placement spent over an hour in the timing-driven rip-up, so the limit leaves room
# for a release with ten runs and the long simulations on one machine.
PNR_TIME_LIMIT := 110

# Out-of-context unit runs
OOC_FREQ := 120
OOC_SEED := 2
