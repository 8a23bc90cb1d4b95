# SIGN-OFF
SIGNOFF_CONFIG := signoff/bsync.toml
SIGNOFF_JOBS ?= 8

.PHONY: signoff-lock signoff-early

signoff-lock:
	signoff lock

# The early run judges constraints on the placed DEF that CI builds.
signoff-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/7_scan_stitch.def -j $(SIGNOFF_JOBS) --out build/signoff/early
