# Murphi models of the frame buffer protocol, run outside CI (apt package rumur)
MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_MODEL := model/murphi/frame_buffers.m
MURPHI_RUN := model/murphi/run_model.sh

# Constant overrides for both main runs, for example MURPHI_SET="PLANTED_BUG=1"
MURPHI_SET ?=

.PHONY: murphi murphi-counterexamples
model: murphi

murphi:
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) frame_buffers pass $(MURPHI_SET)
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) frame_buffers_adc_dac_resets pass TABLE_RESETS=false $(MURPHI_SET)
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) frame_buffers_no_resets pass RESETS=false $(MURPHI_SET)
	@echo "murphi: PASS (frame buffer protocol in 3 runs)"

# Each protocol rule taken out again must give its counterexample
murphi-counterexamples:
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) stale_capture_report \
		"capture report for a buffer the capture does not hold" DRAIN_RULE=false
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) early_capture_grant \
		'invariant "holders agree with the sequencer" failed' HOLD_GRANTS=false
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) grant_in_flight \
		'invariant "holders agree with the sequencer" failed' GRANT_RESET=false
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) replay_buffer_reused \
		'invariant "one owner per buffer" failed' PLANTED_BUG=1
	@$(MURPHI_RUN) $(MURPHI_MODEL) $(MURPHI_BUILD) input_buffer_leak \
		'liveness property "a newer echo is granted" violated' PLANTED_BUG=2 TABLE_RESETS=false
	@echo "murphi-counterexamples: PASS (5 of 5 caught)"
