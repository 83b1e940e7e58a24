# Tool commands of the flow, included by the Makefile

# Threads for synthesis and layout; results repeat exactly at a fixed count
THREADS := 8

# Synthesis: script, output folder, LAGS, constraints, threads, sources
SYNTH = gatesyn tools/synth.tcl

# Layout: one stage script a run
LAYOUT = laypnr -exit

# Pictures from DEF, without a window
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Tools that the landing check cannot run without
CHECK_TOOLS := gatesyn laypnr eqcheck
.PHONY: tools-present
tools-present:
	@for tool in $(CHECK_TOOLS); do \
		command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed" >&2; exit 1; }; \
	done
