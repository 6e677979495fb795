# ============================================================================
# rest_probe.mk   engine rest probe on the rest and budget runs
# ============================================================================

REST_PROBE_DIR  := $(CHECK_DIR)/rest_probe
REST_PROBE_RUNS := $(filter +test=rest +test=rest$(comma)% +test=budget +test=budget$(comma)%,$(BENCH_RUNS))

.PHONY: rest-probe rest-probe-case

# The probe is a second top beside the bench. A run passes on the probe's
# pass line and a clean exit alone, so a run that stops early fails.
# Words: folder, file list, run's plusargs joined by commas, log name
define rest_probe_run
	start=$$(date +%s); \
	$(CHECK_SIM) -f $(2) $(BENCH_INC) --top $(BENCH_TOP) --top rest_probe $$(echo $(3) | tr ',' ' ') \
	  +period_ns=$(CORE_PERIOD) > $(1)/$(4).log 2>&1; \
	exit_code=$$?; \
	grep -h '^PROBE SUMMARY\|^PROBE PASS\|^PROBE FAIL\|^BENCH PASS\|^BENCH FAIL' $(1)/$(4).log; \
	echo "rest_probe: $(4) exit $$exit_code after $$(( $$(date +%s) - start )) s"; \
	test $$exit_code -eq 0 && grep -q '^PROBE PASS$$' $(1)/$(4).log
endef

rest-probe:
	mkdir -p $(REST_PROBE_DIR)
	test $(words $(REST_PROBE_RUNS)) -eq 2 || { echo "rest_probe: the bench lists no rest and budget runs: FAIL"; exit 1; }
	printf '%s\n' $(CHECK_MODELS) $(RTL) $(BENCH) tb/rest_probe.sv > $(REST_PROBE_DIR)/files.f
	status=0; \
	for run in $(REST_PROBE_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
	  { $(call rest_probe_run,$(REST_PROBE_DIR),$(REST_PROBE_DIR)/files.f,$$run,$$name); } || status=1; \
	done; \
	exit $$status

# The probe must reject RTL whose engine rests while a rotation is still
# being applied
REST_PROBE_CASE := $(REST_PROBE_DIR)/case

rest-probe-case:
	rm -rf $(REST_PROBE_CASE)
	mkdir -p $(REST_PROBE_CASE)
	cp --parents $(RTL) $(REST_PROBE_CASE)
	patch -s -d $(REST_PROBE_CASE) -p1 < tests/cases/rest_probe/rest_without_plan.patch
	printf '%s\n' $(CHECK_MODELS) $(addprefix $(REST_PROBE_CASE)/,$(RTL)) $(BENCH) tb/rest_probe.sv \
	  > $(REST_PROBE_CASE)/files.f
	{ $(call rest_probe_run,$(REST_PROBE_CASE),$(REST_PROBE_CASE)/files.f,$(firstword $(REST_PROBE_RUNS)),rest); }; \
	  test $$? -eq 1
	grep -q 'PROBE FAIL .*macro enables [0-9a-f]* in a rest' $(REST_PROBE_CASE)/rest.log
