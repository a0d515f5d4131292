# The project's own checks beside sign-off, included from the Makefile

# Empty: each level's final database when it exists, else its placed one
CHECK_STAGE ?=
export CHECK_STAGE

OWN_CHECKS := scan-shift mbist-netlist four-state own-targets flat-timing

check_scan-shift := checks/scan_shift.sh
check_mbist-netlist := checks/mbist_netlist.sh
check_four-state := checks/four_state.sh
check_own-targets := python3 checks/targets.py
check_flat-timing := sta -no_init -no_splash -exit checks/flat_timing.tcl

.PHONY: own-checks own-checks-planted flat-dry-run $(OWN_CHECKS)

$(OWN_CHECKS):
	$(check_$@)

# Every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; \
	$(foreach check,$(OWN_CHECKS),echo "own-checks: $(check)"; $(check_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Not a check: the flat scripts on what exists now, with estimated parasitics
flat-dry-run:
	checks/flat_dry_run.sh brockville_ecc

# Each check on a bad input must fail, and name the fault that was planted.
# $(1) name, $(2) command, $(3) and $(4) extended patterns its log must hold.
define planted
	@mkdir -p build/checks
	@echo "planted $(1): $(2)"
	@if $(2) > build/checks/planted_$(1).log 2>&1; then \
	  echo "planted $(1): the check passed on a bad input"; exit 1; fi
	@for pattern in '$(3)' '$(4)'; do \
	  [ -z "$$pattern" ] || grep -q -E -- "$$pattern" build/checks/planted_$(1).log || { \
	    tail -20 build/checks/planted_$(1).log; \
	    echo "planted $(1): failed, but without '$$pattern'"; exit 1; }; \
	done
	@echo "planted $(1): failed as it should"
endef

own-checks-planted:
	$(call planted,scan-enable,checks/scan_shift.sh --plant enable,^chain 3: scan_out,SCAN SHIFT FAIL)
	$(call planted,scan-skip,checks/scan_shift.sh --plant skip,chain to scan_out\[5\] reaches)
	$(call planted,mbist-channel,checks/mbist_netlist.sh --plant channel,^ecc_channel: failing macros: macro 6$$,^brockville_ecc: failing macros: channel 2 macro 6$$)
	$(call planted,mbist-log,checks/mbist_netlist.sh --plant log,^brockville_ecc: failing macros: log macro 1$$)
	$(call planted,four-state-reset,checks/four_state.sh --plant reset,: mbist_refused is unknown,^mbist_refused +[1-9])
	$(call planted,targets-slvt,python3 checks/targets.py --plant slvt,^FAIL +slvt share +ecc_channel planted_slvt)
	$(call planted,targets-channel,python3 checks/targets.py --plant channel,^FAIL +channels +brockville_ecc planted_channel\.odb .*13\.664)
	$(call planted,flat-unannotated,checks/flat_dry_run.sh --plant unannotated,unannotated: [^ ]+/,unannotated_nets)
