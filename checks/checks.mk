# The project's own checks beside sign-off, included from the Makefile

# Empty: each level's final database. A stage name (5_place, 6_cts) reads that
# stage of every level instead, and CHECK_STAGE_LEVEL of one level.
CHECK_STAGE ?=
export CHECK_STAGE

# Each sign-off configuration names its final database, the ECO stage's,
# through a [vars] entry that these scripts do not expand, so the stage is
# named here
ifeq ($(CHECK_STAGE),)
export CHECK_STAGE_ecc_channel ?= 9_eco
export CHECK_STAGE_brockville_ecc ?= 9_eco
endif

OWN_CHECKS := four-state scan-shift mbist-netlist flat-timing own-targets port-gates ir-spread

check_scan-shift := checks/scan_shift.sh
check_mbist-netlist := checks/mbist_netlist.sh
check_four-state := checks/four_state.sh
check_own-targets := python3 checks/targets.py
check_flat-timing := sta -no_init -no_splash -exit checks/flat_timing.tcl
check_port-gates := checks/port_gates.sh
check_ir-spread := python3 checks/ir_spread.py

.PHONY: own-checks own-checks-planted flat-dry-run signoff $(OWN_CHECKS)

$(OWN_CHECKS):
	$(check_$@)

# Every check runs, each with its run time, and the target fails if any failed
own-checks:
	@mkdir -p build/checks; : > build/checks/own_checks.tsv; failed=""; \
	$(foreach check,$(OWN_CHECKS),echo "own-checks: $(check)"; start=$$(date +%s); \
	  if $(check_$(check)); then status=passed; else status=failed; failed="$$failed $(check)"; fi; \
	  printf '%s\t%s\t%s\n' $(check) $$(( $$(date +%s) - start )) $$status >> build/checks/own_checks.tsv;) \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Not a check: the flat scripts on what exists now, with estimated parasitics
flat-dry-run:
	checks/flat_dry_run.sh brockville_ecc

# Each check on a bad input must fail, and name the fault that was planted.
# $(1) name, $(2) command, $(3) and $(4) extended patterns its log must hold.
# Every plant runs, and the target fails at the end if any was missed.
define planted
	@mkdir -p build/checks; echo "planted $(1): $(2)"; \
	if $(2) > build/checks/planted_$(1).log 2>&1; then \
	  echo "planted $(1): the check passed on a bad input"; echo $(1) >> build/checks/planted_missed.txt; \
	else \
	  found=1; \
	  for pattern in '$(3)' '$(4)'; do \
	    [ -z "$$pattern" ] || grep -q -E -- "$$pattern" build/checks/planted_$(1).log || { \
	      tail -20 build/checks/planted_$(1).log; echo "planted $(1): failed, but without '$$pattern'"; found=0; }; \
	  done; \
	  if [ $$found = 1 ]; then echo "planted $(1): failed as it should"; else echo $(1) >> build/checks/planted_missed.txt; fi; \
	fi
endef

own-checks-planted:
	@rm -f build/checks/planted_missed.txt
	$(call planted,scan-enable,checks/scan_shift.sh --plant enable,^chain 3: scan_out,SCAN SHIFT FAIL)
	$(call planted,scan-skip,checks/scan_shift.sh --plant skip,chain to scan_out\[5\] reaches)
	$(call planted,mbist-channel,checks/mbist_netlist.sh --plant channel,^ecc_channel: failing macros: macro 6$$,^brockville_ecc: failing macros: channel 2 macro 6$$)
	$(call planted,mbist-log,checks/mbist_netlist.sh --plant log,^brockville_ecc: failing macros: log macro 1$$)
	$(call planted,four-state-reset,checks/four_state.sh --plant reset,: mbist_refused is unknown,^mbist_refused +[1-9])
	$(call planted,flat-slack,checks/flat_plant.sh slack,^scan_shift +SS +-[0-9.]+ .* negative_slack$$,FLAT TIMING FAIL)
	$(call planted,flat-unannotated,checks/flat_plant.sh unannotated,^unannotated: [^ ]+,^func +FF .* unannotated_nets$$)
	$(call planted,flat-missing,checks/flat_plant.sh missing,^func +FF .* FLAT FAIL: missing build/checks/flat_plant_missing/final.v$$,FLAT TIMING FAIL)
	$(call planted,targets-slvt,python3 checks/targets.py --plant slvt,^FAIL +slvt share +ecc_channel planted_slvt)
	$(call planted,targets-utilization,python3 checks/targets.py --plant utilization,^FAIL +utilization +ecc_channel planted_utilization\.odb +5[0-9]\.)
	$(call planted,targets-channel,python3 checks/targets.py --plant channel,^FAIL +channels +brockville_ecc planted_channel\.odb .*13\.664)
	$(call planted,targets-clock-slew,python3 checks/targets.py --plant clock_slew,^FAIL +clock-path slew +ecc_channel func SS .*\[<= 20\.0 ps\])
	$(call planted,targets-skew,checks/flat_plant.sh late_clock,^plant: 1000 ps from u_channel2/,^FAIL +port skew +flat SS .*u_channel2/)
	$(call planted,port-gates,checks/port_gates.sh --plant,^port_gate_plant: load reaches 1 clock-gate enables,PORT GATES FAIL)
	$(call planted,targets-ideal-clock,checks/flat_plant.sh ideal_clock,^FAIL +port skew +flat SS +cannot measure: every register has the same clock arrival)
	$(call planted,ir-spread-shares,python3 checks/ir_spread.py --plant shares,^IR SPREAD FAIL: VDD shares of 833 vias add up to 115\.12 mA)
	$(call planted,ir-spread-missing,python3 checks/ir_spread.py --plant missing,^IR SPREAD FAIL: missing build/checks/ir_spread_planted_missing/instances\.tsv$$)
	@if [ -s build/checks/planted_missed.txt ]; then \
	  echo "own-checks-planted: missed:" $$(cat build/checks/planted_missed.txt); exit 1; fi
	@echo "own-checks-planted: every plant failed as it should"

# Whole sign-off: both levels rebuilt from nothing through the ECO to GDS
# and the partition's hand-off views, sign-off on each, then the checks
# above. The partition's sign-off runs beside the top's back end, which only
# reads the partition's views. Every step runs even when one before it
# failed, and the target fails at the end if any did.
# SIGNOFF_KEEP=1 keeps what is built and reruns only what changed.
SIGNOFF_KEEP ?= 0

signoff:
ifneq ($(SIGNOFF_KEEP),1)
	rm -rf $(foreach level,$(LEVELS),build/$(level) build/signoff/$(level)) build/checks
endif
	rm -rf build/signoff_run
	@mkdir -p build/signoff_run && touch build/signoff_run/start
	-checks/signoff_step.sh ecc_channel-views $(THREADS) $(MAKE) THREADS=$(THREADS) ecc_channel-views
	-checks/signoff_step.sh signoff-ecc_channel $(THREADS) signoff run signoff/ecc_channel.toml -j $(THREADS) \
	  > build/signoff_run/signoff-ecc_channel.out 2>&1 & \
	checks/signoff_step.sh brockville_ecc-eco $(THREADS) $(MAKE) THREADS=$(THREADS) brockville_ecc-eco; \
	wait
	-checks/signoff_step.sh signoff-brockville_ecc $(THREADS) signoff run signoff/brockville_ecc.toml -j $(THREADS)
	-checks/signoff_step.sh own-checks 4 $(MAKE) own-checks
	-checks/signoff_step.sh signoff-times 1 sh -c "python3 checks/signoff_times.py > build/signoff_times.txt"
	@cat build/signoff_times.txt
	@failed=$$(awk -F '\t' '$$4 != "passed" && $$4 !~ /^SIGNOFF PASS( |$$)/ { print $$1 }' build/signoff_run/steps.tsv); \
	steps=$$(wc -l < build/signoff_run/steps.tsv); \
	if [ -n "$$failed" ] || [ "$$steps" -ne 6 ]; then \
	  echo "signoff: FAIL:" $$failed "($$steps of 6 steps recorded), see build/signoff_run/"; exit 1; fi
	@echo "signoff: PASS"
