# Releases 2.3, 3.1 and 4.1: releases 2.2, 3.0 and 4.0 with the bits that travel
# with a COMMAND or INJECT request held through an hclk reset (eco/request_hold.patch,
# with its bench runs in eco/request_hold_bench.patch). Each is built by the older
# release's targets with its own sources, build folders and sign-off configurations,
# given on the command line of a recursive make:
#   make r23-cg22-placed     release 2.3's layout through detailed placement
#   make r31-cp30-final      release 3.1's layout to GDS
#   make r41-c40-final       release 4.1's synthesis and layout to GDS
# Release 4.1's sources are release 2.3's copy with release 4.0's two patches. The
# new runs change the last line of the bench's run list, which release 4.0's bench
# patch has as context, so that hunk applies with a fuzz of 1.
# The Makefile includes this file after flow/release40.mk.

HOLD_PATCHES := eco/request_hold.patch eco/request_hold_bench.patch

R23_VARS := CG22_MORE_PATCHES="$(HOLD_PATCHES)" CG22_SOURCE=build/src_2_3 CG22_BUILD=build/release_2_3 \
	CG22_CONFIG=signoff/kokopu_pfp_2_3.toml
R31_VARS := $(R23_VARS) CP30_BUILD=build/release_3_1 CP30_CONFIG=signoff/kokopu_pfp_3_1.toml \
	CP30_WRITE_CONFIG=signoff/kokopu_pfp_3_1_write_phase.toml
# Release 4.1's timing model put the hold of md_req_ready at SS 2.25 ps under flat timing
# (235.68 against 237.93 ps, at ideal slews), so its views raise every setup and hold
# requirement by 3 ps (integration notes, section "Timing model").
R41_VARS := $(R23_VARS) C40_SOURCE=build/src_4_1 C40_BUILD=build/release_4_1 C40_SYNTH_BUILD=build/release_4_1 \
	C40_CONFIG=signoff/kokopu_pfp_4_1.toml C40_WRITE_CONFIG=signoff/kokopu_pfp_4_1_write_phase.toml VIEW_CHECK_GUARD=3

r23-%:
	$(MAKE) --no-print-directory $* $(R23_VARS)

r31-%:
	$(MAKE) --no-print-directory $* $(R31_VARS)

r41-%:
	$(MAKE) --no-print-directory $* $(R41_VARS)

# The new runs with the request check, each seen to fail on release 2.2's sources with the bench
# patch alone
HOLD_RUNS := hclk_reset_command hclk_reset_inject
HOLD_BROKEN := build/release_2_3/broken

check-new-runs-2.3: cg22-source
	rm -rf $(HOLD_BROKEN)
	@mkdir -p $(HOLD_BROKEN)
	cp -r $(CG22_SOURCE) $(HOLD_BROKEN)/src
	sed -i 's#$(CG22_SOURCE)/#$(HOLD_BROKEN)/src/#g' $(HOLD_BROKEN)/src/design.json
	patch -p1 -s --no-backup-if-mismatch -d $(HOLD_BROKEN)/src < eco/request_hold_bench.patch
	python3 scripts/failing_runs.py --design $(HOLD_BROKEN)/src/design.json --runs $(HOLD_RUNS) \
		--extra $(HOLD_BROKEN)/src/tb/kokopu_pfp_request_check.sv --plusargs +request_check \
		--work $(HOLD_BROKEN) --out $(HOLD_BROKEN)/failures.txt --simulator "$(SIMULATE)"

# The runs with an hclk reset under the request check, on releases 2.3 and 4.1
check-request-hold-2.3:
	$(MAKE) --no-print-directory check-request-hold $(R23_VARS)

check-request-hold-4.1:
	$(MAKE) --no-print-directory check-request-hold $(R41_VARS) CHECK_LAYOUT=build/release_4_1 \
		CHECK_CONFIG=signoff/kokopu_pfp_4_1.toml

# Releases 2.3, 3.1 and 4.1 from a clean checkout
signoff: check-generated
	$(MAKE) --no-print-directory signoff-2.2 $(R23_VARS)

signoff-3.1: check-generated
	$(MAKE) --no-print-directory signoff-3.0 $(R31_VARS)

signoff-4.1: check-generated
	$(MAKE) --no-print-directory signoff-4.0 $(R41_VARS)

checks-2.3:
	$(MAKE) --no-print-directory checks $(R23_VARS)

checks-3.1:
	$(MAKE) --no-print-directory checks-3.0 $(R31_VARS)

checks-4.1:
	$(MAKE) --no-print-directory checks-4.0 $(R41_VARS)

# each release's final DEF against the checksum in its record
check-release-2.3: r23-cg22-final
	python3 scripts/record_checksum.py --record runs/release_2_3.rst --file build/release_2_3/final/kokopu_pfp.def

check-release-3.1: r31-cp30-final
	python3 scripts/record_checksum.py --record runs/release_2_3.rst --file build/release_3_1/final/kokopu_pfp.def

check-release-4.1: r41-c40-final
	python3 scripts/record_checksum.py --record runs/release_2_3.rst --file build/release_4_1/final/kokopu_pfp.def

.PHONY: check-new-runs-2.3 check-request-hold-2.3 check-request-hold-4.1 signoff signoff-3.1 signoff-4.1 checks-2.3 checks-3.1 checks-4.1 \
	check-release-2.3 check-release-3.1 check-release-4.1
