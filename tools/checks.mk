# Tool commands of the checks, included by the Makefile

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORY_256X32 := RM_IHPSG13_1P_256x32_c2_bm_bist
MEMORY_64X64 := RM_IHPSG13_1P_64x64_c2_bm_bist

# Equivalence of the placed netlist with the RTL
# The reference leaves out scan_out, which the RTL ties low and the netlist
# drives from the chains, and the netlist copy lacks it too. The checker
# refuses paths through links and inputs in its working folder, so it runs
# in the real build folder with its inputs, libraries included, in in/.
EQUIV_STAGE := place
EQUIV_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(MEMORY_256X32)_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/$(MEMORY_64X64)_slow_1p08V_125C.lib

# Arguments: the check's folder, the netlist and the RTL
define equiv_check
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equiv: reference from the RTL, netlist $(2)"
	gatesyn ref --top cpcal -G LAGS=$(LAGS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	cp $(2) $(1)/in/net.v
	cp $(word 1,$(EQUIV_LIBS)) $(1)/in/cells.lib
	cp $(word 2,$(EQUIV_LIBS)) $(1)/in/sram_256x32.lib
	cp $(word 3,$(EQUIV_LIBS)) $(1)/in/sram_64x64.lib
	cd "$$(cd $(1) && pwd -P)" && eqcheck --config $(CURDIR)/tools/eqcheck.job > eqcheck.out 2>&1; \
		status=$$?; grep 'Verdict' eqcheck.out; exit $$status
	@touch $(1)/pass
endef

$(BUILD)/equiv/pass: $(BUILD)/netlist/$(EQUIV_STAGE)_functional.v $(RTL) tools/checks.mk tools/eqcheck.job
	$(call equiv_check,$(BUILD)/equiv,$<,$(RTL))

# Four-state simulation, compiled and run at once, with the kit's cell and
# memory models; a netlist runs without its cells' delays
XSIM_MODELS := -DFUNCTIONAL $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/$(MEMORY_256X32).v \
	$(KIT)/sg13g2_sram/verilog/$(MEMORY_64X64).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XSIM := poppy sim --seed 1 --threads 2
XSIM_NETLIST := $(XSIM) -nospecify

# A level's final netlist against its RTL (the speed grade's sign-off runs it)
.PHONY: equiv-final
equiv-final: $(BUILD)/equiv_final/pass
$(BUILD)/equiv_final/pass: $(BUILD)/netlist/final_functional.v $(RTL) tools/checks.mk tools/eqcheck.job
	$(call equiv_check,$(BUILD)/equiv_final,$<,$(RTL))
