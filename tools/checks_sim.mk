# SIMULATION FOR THE PROJECT'S OWN CHECKS
# Four-state runs in the simulator, with timing checks and specify paths off,
# since the netlists are simulated without delays.
CHECKS_SIM_THREADS ?= 4

# $(call checks_sim,file list,top,plusargs): the command; the caller redirects its output
checks_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(CHECKS_SIM_THREADS) \
  --build-threads $(CHECKS_SIM_THREADS) $(3)
