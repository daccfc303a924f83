FORMAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_RTL := $(abspath $(FORMAL_DIR)/../rtl)
FORMAL_OUT ?= build/formal
FORMAL_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

FORMAL_PROOFS = decision_queue/proof sram_64x64/proof lane_post/proof lane_post/environment lane_post/context lane_gate/invariant \
  lane_gate/equivalence
FORMAL_BAD = decision_queue/bad sram_64x64/bad lane_post/bad lane_post/environment_bad lane_post/context_bad \
  lane_gate/invariant_bad lane_gate/early_store

# Clock gates. Every run reads clock_gate.sv with the project's model of sg13g2_slgcp_1, and the miters hold
# scan_en at 0. formalff -declockgate clocks each gated register from the ungated clock with the latch's input
# as its enable, the value that the latch holds at the rising edge, after opt_expr has removed the undefined
# value that the model gives the latch while CLK is high. A gate left unmatched stays a derived clock, which
# stops sby in prep. The pass does not check that the latch opens while CLK is low, so gate_model.sh checks the
# model for that before the proofs, and must reject a copy whose latch opens while CLK is high.
FORMAL_GATE_MODEL := $(abspath $(FORMAL_DIR)/../tests/models/sg13g2_slgcp_1.v)

# the gating check's patches, applied to copies of the RTL
FORMAL_PATCHES := $(abspath $(FORMAL_DIR)/../tests/gating)

formal_work = $(abspath $(FORMAL_OUT))
formal_mutate = $(FORMAL_DIR)/mutate.sh
formal_patch = $(FORMAL_DIR)/patched.sh

.PHONY: proofs proofs-bad formal-sources

proofs: formal-sources
	@status=0; $(FORMAL_DIR)/gate_model.sh $(FORMAL_GATE_MODEL) pass || status=1; \
	for run in $(FORMAL_PROOFS); do \
	  $(FORMAL_DIR)/run.sh $${run%/*} $${run#*/} pass $(formal_work) || status=1; \
	done; exit $$status

proofs-bad: formal-sources
	@status=0; $(FORMAL_DIR)/gate_model.sh $(formal_work)/mutants/sg13g2_slgcp_1_open_high.v fail || status=1; \
	for run in $(FORMAL_BAD); do \
	  $(FORMAL_DIR)/run.sh $${run%/*} $${run#*/} fail $(formal_work) || status=1; \
	done; exit $$status

# mutated copies of the RTL and of the gate model, and the macro model without its celldefine lines, which would
# make read_slang take the module as a black box
formal-sources:
	rm -rf $(formal_work)/mutants $(formal_work)/kit
	$(formal_mutate) $(FORMAL_RTL)/top/decision_queue.sv $(formal_work)/mutants/decision_queue_accept_1.sv \
	  "accept && next_low[write_index[3:0]]" "1'b1 && next_low[write_index[3:0]]" decision_queue
	$(formal_mutate) $(FORMAL_RTL)/top/decision_queue.sv $(formal_work)/mutants/decision_queue_accept_0.sv \
	  "accept && next_low[write_index[3:0]]" "1'b0 && next_low[write_index[3:0]]" decision_queue
	$(formal_mutate) $(FORMAL_RTL)/common/sram_64x64.sv $(formal_work)/mutants/sram_64x64_pending_1.sv \
	  ".enable      (read_pending)," ".enable      (1'b1)," sram_64x64
	$(formal_mutate) $(FORMAL_RTL)/common/sram_64x64.sv $(formal_work)/mutants/sram_64x64_pending_inverted.sv \
	  ".enable      (read_pending)," ".enable      (!read_pending)," sram_64x64
	$(formal_mutate) $(FORMAL_RTL)/antenna/lane_post.sv $(formal_work)/mutants/lane_post_step_inverted.sv \
	  ".enable      ((running && step == 3'd0) || !rst_n)," ".enable      ((running && step != 3'd0) || !rst_n)," lane_post
	$(formal_mutate) $(FORMAL_RTL)/antenna/lane_post.sv $(formal_work)/mutants/lane_post_running_inverted.sv \
	  ".enable      ((running && step == 3'd0) || !rst_n)," ".enable      ((!running && step == 3'd0) || !rst_n)," lane_post
	$(formal_mutate) $(FORMAL_RTL)/antenna/finger_lane.sv $(formal_work)/mutants/finger_lane_load_any_slot.sv \
	  "ctx_load_valid && ctx_load_index && load_slot == s;" "ctx_load_valid && ctx_load_index;"
	$(formal_mutate) $(FORMAL_RTL)/antenna/context_port.sv $(formal_work)/mutants/context_port_read_every_lane.sv \
	  "read_lane  <= '0;" "read_lane  <= '1;"
	$(formal_mutate) $(FORMAL_RTL)/antenna/finger_lane.sv $(formal_work)/mutants/finger_lane_leave_post_early.sv \
	  "if (post_finish && post_slot == s) begin" "if (u_post.running && u_post.step == 3'd7 && post_slot == s) begin"
	$(formal_patch) $(FORMAL_PATCHES)/lane_gate.patch $(FORMAL_RTL) $(formal_work)/mutants/lane_gate
	$(formal_patch) $(FORMAL_PATCHES)/early_store.patch $(FORMAL_RTL) $(formal_work)/mutants/early_store
	$(formal_mutate) $(FORMAL_GATE_MODEL) $(formal_work)/mutants/sg13g2_slgcp_1_open_high.v "if (!CLK)" "if (CLK)"
	test -n "$(PDK_ROOT)" && test -f $(FORMAL_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
	mkdir -p $(formal_work)/kit
	sed '/^`\(end\)\?celldefine$$/d' $(FORMAL_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  > $(formal_work)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v
	test $$(diff $(FORMAL_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(formal_work)/kit/RM_IHPSG13_1P_64x64_c2_bm_bist.v | grep -c '^<') -eq 2
