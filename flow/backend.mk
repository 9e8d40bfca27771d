# ============================================================================
# backend.mk
# Slice scan stitching, clock tree and routing stages
# ============================================================================

# make slice-scan, slice-cts and slice-route, through the slice-STAGE rule
checkpoint_scan  := 4_scan.odb
checkpoint_cts   := 5_cts.odb
checkpoint_route := 6_route.odb

# ----------------------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------------------
build/hz_slice/stamps/scan: build/hz_slice/4_place.odb flow/scan_stitch.tcl flow/scan_chains.tcl flow/setup.tcl $(SDC_DIR)/hz_slice.flow.sdc FORCE
	$(hash)

build/hz_slice/stamps/cts: build/hz_slice/4_scan.odb flow/cts.tcl flow/clock_report.tcl flow/setup.tcl $(SDC_DIR)/hz_slice.flow.sdc FORCE
	$(hash)

build/hz_slice/stamps/route: build/hz_slice/5_cts.odb flow/route.tcl flow/route_timing.tcl flow/clock_report.tcl flow/scan_chains.tcl flow/layout_image.py flow/setup.tcl $(SDC_DIR)/hz_slice.flow.sdc FORCE
	$(hash)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
build/hz_slice/4_scan.odb: build/hz_slice/stamps/scan
	$(call openroad,hz_slice,scan_stitch,ss,4_scan)

# Setup is repaired at SS and hold at FF in one session.
build/hz_slice/5_cts.odb: build/hz_slice/stamps/cts
	$(call openroad,hz_slice,cts,ss ff,5_cts)

# Routed timing is read with one corner a session, as sign-off reads it.
build/hz_slice/6_route.odb: build/hz_slice/stamps/route
	$(call openroad,hz_slice,route,ss ff,6_route)
	$(call openroad,hz_slice,route_timing,ss,6_route_timing_ss)
	$(call openroad,hz_slice,route_timing,ff,6_route_timing_ff)
