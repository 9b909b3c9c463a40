# Murphi models of the frame buffer protocol, the replay stream and the host bridge's answer path,
# run outside CI (apt package rumur)
MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_BUFFERS := model/murphi/frame_buffers.m
MURPHI_STREAM := model/murphi/replay_stream.m
MURPHI_ANSWERS := model/murphi/host_answers.m
MURPHI_RUN := model/murphi/run_model.sh

# Constant overrides for every run of one target, for example MURPHI_SET="PLANTED_BUG=1"
MURPHI_SET ?=

# Each run prints one PASS or FAIL line. The lines are collected so that every
# run is made, and the last line of the target gives the verdict.
MURPHI_VERDICT = n=$$(grep -c "" $(1)); f=$$(grep -c ": FAIL" $(1)); \
	if [ "$$f" -eq 0 ]; then echo "$(2): PASS ($$n of $$n runs)"; \
	else echo "$(2): FAIL ($$f of $$n runs failed)"; exit 1; fi

.PHONY: murphi murphi-counterexamples
model: murphi

murphi:
	@mkdir -p $(MURPHI_BUILD) && rm -f $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) frame_buffers pass $(MURPHI_SET) \
		| tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) frame_buffers_adc_dac_resets pass \
		TABLE_RESETS=false $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) frame_buffers_no_resets pass \
		RESETS=false $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) replay_stream pass $(MURPHI_SET) \
		| tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) replay_stream_any_echo pass \
		ECHO_RULE=false $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) replay_stream_sdram_dac_resets pass \
		CORE_RESETS=false $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) replay_stream_no_resets pass \
		RESETS=false $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_ANSWERS) $(MURPHI_BUILD) host_answers pass $(MURPHI_SET) \
		| tee -a $(MURPHI_BUILD)/murphi.results
	@$(MURPHI_RUN) $(MURPHI_ANSWERS) $(MURPHI_BUILD) host_answers_rising_two_edges pass \
		FALLING_SAMPLE=false TXE_HIGH_EDGES=2 $(MURPHI_SET) | tee -a $(MURPHI_BUILD)/murphi.results
	@$(call MURPHI_VERDICT,$(MURPHI_BUILD)/murphi.results,murphi)

# Each protocol or timing rule taken out again, and each planted bug, must give
# its counterexample. aborted_grants is the reader as it was, numbering frames by their grants, and
# answers_on_rising_samples the host bridge that judged each strobe one edge late.
# One thread gives the shortest trace, the same in every run.
murphi-counterexamples: export MURPHI_THREADS = 1
murphi-counterexamples:
	@mkdir -p $(MURPHI_BUILD) && rm -f $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) stale_capture_report \
		"capture report for a buffer the capture does not hold" DRAIN_RULE=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) early_capture_grant \
		'invariant "holders agree with the sequencer" failed' HOLD_GRANTS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) grant_in_flight \
		'invariant "holders agree with the sequencer" failed' GRANT_RESET=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) short_core_reset \
		'invariant "holders agree with the sequencer" failed' NOTICE_RULE=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) replay_buffer_reused \
		'invariant "one owner per buffer" failed' PLANTED_BUG=1 \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_BUFFERS) $(MURPHI_BUILD) input_buffer_leak \
		'liveness property "a newer echo is granted" violated' PLANTED_BUG=2 TABLE_RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) aborted_grants \
		"reader moved by a request for an earlier grant" COUNT_FRAMES=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) short_sdram_reset \
		"reader moved by a request for an earlier grant" NOTICE_RULE=false CORE_RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) slow_request \
		"reader moved by a request for an earlier grant" REQUEST_RULE=false RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) one_bit_sequence \
		"reader moved by a request for an earlier grant" SEQUENCE_LIMIT=2 RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) no_drain_wait \
		"reader moved by a request for an earlier grant" DRAIN_WAIT=false DAC_LAG=3 RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_STREAM) $(MURPHI_BUILD) request_without_sequence \
		"reader moved by a request for an earlier grant" PLANTED_BUG=1 RESETS=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_ANSWERS) $(MURPHI_BUILD) answers_on_rising_samples \
		"the chip took a byte out of order" FALLING_SAMPLE=false \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(MURPHI_RUN) $(MURPHI_ANSWERS) $(MURPHI_BUILD) answers_ignore_falling_sample \
		'invariant "the bridge counts only bytes that the host received" failed' PLANTED_BUG=1 \
		| tee -a $(MURPHI_BUILD)/counterexamples.results
	@$(call MURPHI_VERDICT,$(MURPHI_BUILD)/counterexamples.results,murphi-counterexamples)
