# GATE-LEVEL SIMULATION OF THE LAID-OUT NETLIST
NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
NETLIST_BUILD ?= build/netlist
SCAN_EXTRA ?= 256

NETLIST_SIM := python3 scripts/netlist/netlist_sim.py

.PHONY: scan-shift scan-shift-fails reset-check reset-check-fails powerup-check powerup-check-fails

scan-shift:
	@mkdir -p $(NETLIST_BUILD)
	set -o pipefail; $(NETLIST_SIM) scan-shift --netlist $(NETLIST) --chains $(SCAN_CHAINS) --extra $(SCAN_EXTRA) \
	  --build $(NETLIST_BUILD) --work $(NETLIST_BUILD)/scan_shift 2>&1 | tee $(NETLIST_BUILD)/scan_shift.log

reset-check:
	@mkdir -p $(NETLIST_BUILD)
	set -o pipefail; $(NETLIST_SIM) reset-check --netlist $(NETLIST) \
	  --build $(NETLIST_BUILD) --work $(NETLIST_BUILD)/reset_check 2>&1 | tee $(NETLIST_BUILD)/reset_check.log

# Chains 3 and 9 exchange their tails at position 600, so exactly those two chains must fail.
scan-shift-fails:
	@mkdir -p $(NETLIST_BUILD)/cases
	python3 tests/cases/broken_netlist.py swap-scan --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --first 3 --second 9 --position 600 --out $(NETLIST_BUILD)/cases/scan_swapped.v
	! $(NETLIST_SIM) scan-shift --netlist $(NETLIST_BUILD)/cases/scan_swapped.v --chains $(SCAN_CHAINS) --extra 64 \
	  --build $(NETLIST_BUILD) --work $(NETLIST_BUILD)/scan_shift_broken > $(NETLIST_BUILD)/scan_shift_broken.log 2>&1
	cat $(NETLIST_BUILD)/scan_shift_broken.log
	grep -q '^FAIL: scan shift, chains 3 9$$' $(NETLIST_BUILD)/scan_shift_broken.log
	test $$(grep -c '^chain [0-9]* .* PASS$$' $(NETLIST_BUILD)/scan_shift_broken.log) -eq 14
	@echo "scan-shift-fails: the check failed on chains 3 and 9 of the broken netlist and passed the other 14"

# The core reset never reaches the logic, so the core handshake outputs stay unknown.
reset-check-fails:
	@mkdir -p $(NETLIST_BUILD)/cases
	python3 tests/cases/broken_netlist.py tie-reset --netlist $(NETLIST) --out $(NETLIST_BUILD)/cases/reset_tied.v
	! $(NETLIST_SIM) reset-check --netlist $(NETLIST_BUILD)/cases/reset_tied.v \
	  --build $(NETLIST_BUILD) --work $(NETLIST_BUILD)/reset_check_broken > $(NETLIST_BUILD)/reset_check_broken.log 2>&1
	cat $(NETLIST_BUILD)/reset_check_broken.log
	grep -q '^UNKNOWN bpix_ready' $(NETLIST_BUILD)/reset_check_broken.log
	grep -q '^FAIL: reset check, unknown outputs: ' $(NETLIST_BUILD)/reset_check_broken.log
	@echo "reset-check-fails: the check found unknown core outputs with the core reset synchronizer tied off"

# POWER-UP OF THE RESET SYNCHRONIZERS ON THE RTL
POWERUP_SIM := python3 scripts/netlist/powerup_sim.py
POWERUPS ?= 200

powerup-check:
	@mkdir -p $(NETLIST_BUILD)
	set -o pipefail; $(POWERUP_SIM) --powerups $(POWERUPS) --work $(NETLIST_BUILD)/powerup 2>&1 | \
	  tee $(NETLIST_BUILD)/powerup.log

# The reset synchronizers lose their asynchronous clear, so the ring runs for two edges after power-up and all
# three failing states load the ring's power-up copy (width 3, height 5) before the ring reset takes effect.
powerup-check-fails:
	@mkdir -p $(NETLIST_BUILD)/cases
	python3 tests/cases/broken_reset_sync.py --rtl rtl --out $(NETLIST_BUILD)/cases/rtl_sync_reset
	! $(POWERUP_SIM) --rtl $(NETLIST_BUILD)/cases/rtl_sync_reset --powerups 20 --work $(NETLIST_BUILD)/powerup_broken \
	  > $(NETLIST_BUILD)/powerup_broken.log 2>&1
	cat $(NETLIST_BUILD)/powerup_broken.log
	for powerup in 0 1 2; do \
	  grep -q "^powerup $$powerup FAIL: 1 loads, 1 not the reset set, held 1, core set width 3 height 5 crop_bottom 3 crop_en 0 deblock_en 1, resets 00$$" \
	    $(NETLIST_BUILD)/powerup_broken.log || exit 1; \
	  grep -q "^LOAD powerup $$powerup at 1[0-9]\.[0-9]* ns: width 3 height 5 crop_bottom 3 crop_en 0 deblock_en 1 load 1 (not the reset set)$$" \
	    $(NETLIST_BUILD)/powerup_broken.log || exit 1; \
	done
	grep -q '^FAIL: powerup check, [0-9]* of 23 power-ups, first powerup 0 ' $(NETLIST_BUILD)/powerup_broken.log
	@echo "powerup-check-fails: the check found the power-up copy loaded from all three failing states with the synchronous reset synchronizers"
