# Flow settings, by stage

# Synthesis
SYNTH_OPTIONS := -nowidelut

# Place and route
PNR_DEVICE := --85k --package CABGA554 --speed 7
PNR_OPTIONS := --placer static --tmg-ripup
PNR_THREADS := 2
# At 903d1e5 seed 2 met every clock in both images with at least 0.30 ns of core_clk slack
# (A 0.30, B 0.33) and routed in 36 and 25 minutes; seed 1 also met them, with 0.25 ns in B
# and 68 minutes for A, close to the time limit
PNR_SEED := 2
RELEASE_SEEDS := 1 2 3 4
# Minutes before a run is stopped and failed. At 903d1e5 the passing runs took 25 to 72
# minutes, one thread per run, eight runs side by side, and a run of image A with the RGMII
# shell placement spent over an hour in the timing-driven rip-up, so the limit leaves room
# for a release with ten runs and the long simulations on one machine.
PNR_TIME_LIMIT := 110

# Out-of-context unit runs
OOC_FREQ := 120
