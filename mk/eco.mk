# RELEASE 1.1: THE MISSED-BURST COUNTER AS A FUNCTIONAL ECO
# The 1.0 RTL and bench stay as they are. Every change of release 1.1 to
# them is a patch in eco/, applied here to a copy under build/. The patched
# RTL is synthesized on its own; the ECO stage then starts from the 1.0
# final database and writes the 1.1 layout to its own folder.
ECO_OUT ?= build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_FLOW := $(ECO_OUT)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco-src eco-synth

# PATCHED SOURCES
# The copy is made again whenever a patch or a patched file changes content.
eco-src: $(ECO_OUT)/src.sha
	@if ! cmp -s $(ECO_OUT)/src.sha $(ECO_SRC)/.sha 2>/dev/null; then \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
		for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done && \
		cp $(ECO_OUT)/src.sha $(ECO_SRC)/.sha && echo "eco-src: $(ECO_PATCHES) applied to $(ECO_SRC)"; \
	fi

$(ECO_OUT)/src.sha: FORCE
	@mkdir -p $(@D)
	@cat $(ECO_PATCHES) rtl/*.sv tb/*.sv | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PATCHED SYNTHESIS
# The same script and constraints as 1.0, on the patched copy.
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_OUT=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)"
