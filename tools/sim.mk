RESET_X_BUILD := $(BUILD)/reset_x

.PHONY: reset-x reset-x-fault

# four-state reset simulation: no control output of vsu is unknown after reset
reset-x:
	tools/reset_x $(RTL_DIR) $(RESET_X_BUILD)/rtl

# the check must fail on RTL with a control register left out of reset
reset-x-fault:
	rm -rf $(RESET_X_BUILD)/fault && mkdir -p $(RESET_X_BUILD)/fault
	cp -r $(RTL_DIR) $(RESET_X_BUILD)/fault/rtl
	cd $(RESET_X_BUILD)/fault && patch -s -p1 < $(abspath tests/faults/reset_x_report_valid.patch)
	! tools/reset_x $(RESET_X_BUILD)/fault/rtl $(RESET_X_BUILD)/fault/run

LATENCY_BUILD := $(BUILD)/work/latency
BENCH_RUNS := test=unit test=strided test=indexed test=faults test=order test=reset_clk test=reset_ring \
  test=reset_both test=ring test=workload test=random,seed=1 test=random,seed=2

# bench_files(RTL, FILES.f, MORE): the bench with the design's sources from RTL, and the files MORE
define bench_files
mkdir -p $(dir $(2))
printf '%s\n' $(abspath model/vsu_model_pkg.sv) $(abspath $(1))/*.v $(abspath $(1))/macro_models/*.v \
  $(abspath tests/models/ICGx1_ASAP7_75t_L.v) $(abspath tb/vsu_tb.sv) $(abspath $(3)) > $(2)
endef

# bench_run(FILES.f, RTL, RUN, LOG, OPTIONS): a run passes when the simulator exits 0 and its last line is BENCH PASS
bench_run = poppy sim -f $(1) -Itb -I$(2) $(5) --top vsu_tb --seed 1 --threads 1 --build-threads 1 $$(echo $(3) | sed 's/^/+/; s/,/ +/g') \
  > $(4) 2>&1 && tail -n 1 $(4) | grep -qx 'BENCH PASS'

# latency_run(FILES.f, RTL, RUN, LOG): the bench run with the latency monitors as a second top; it passes when
# the simulator exits 0, the bench ends in BENCH PASS, no monitor failed and the monitors' last line is LATENCY PASS
latency_run = poppy sim -f $(1) -Itb -I$(2) --top vsu_tb --top vsu_latency_monitors --seed 1 --threads 1 --build-threads 1 \
  $$(echo $(3) | sed 's/^/+/; s/,/ +/g') > $(4) 2>&1 && grep -qx 'BENCH PASS' $(4) && ! grep -q '^LATENCY FAIL' $(4) && \
  tail -n 1 $(4) | grep -qx 'LATENCY PASS'

.PHONY: bench-latency bench-read-x latency-fault

# every bench run with the latency monitors, and the worst beat and fault latency of each
bench-latency:
	rm -rf $(LATENCY_BUILD)/monitors
	$(call bench_files,$(RTL_DIR),$(LATENCY_BUILD)/monitors/files.f,tb/vsu_latency_monitors.sv)
	status=0; for run in $(BENCH_RUNS); do \
	  log=$(LATENCY_BUILD)/monitors/$$run.log; \
	  if $(call latency_run,$(LATENCY_BUILD)/monitors/files.f,$(RTL_DIR),$$run,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  beat=$$(sed -n 's/^FIGURE beat_latency_cycles //p' $$log); fault=$$(sed -n 's/^FIGURE fault_latency_cycles //p' $$log); \
	  echo "$$verdict $$run beat $${beat:--} fault $${fault:--}"; \
	done; exit $$status

# every bench run with the macros' read words unknown outside the cycle after a read, without
# the monitors
READ_X ?= -DREGFILE_READ_X -DRAM_READ_X
bench-read-x:
	rm -rf $(LATENCY_BUILD)/read_x
	$(call bench_files,$(RTL_DIR),$(LATENCY_BUILD)/read_x/files.f)
	status=0; for run in $(BENCH_RUNS); do \
	  if $(call bench_run,$(LATENCY_BUILD)/read_x/files.f,$(RTL_DIR),$$run,$(LATENCY_BUILD)/read_x/$$run.log,$(READ_X)); \
	  then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

# each planted pair of stations must fail its run with the monitor's message
LATENCY_FAULTS := latency_beat_stations:test=strided:beat latency_fault_stations:test=faults:fault

latency-fault:
	rm -rf $(LATENCY_BUILD)/faults
	status=0; for fault in $(LATENCY_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; run=$${rest%%:*}; message="$${rest#*:} latency"; \
	  work=$(LATENCY_BUILD)/faults/$$name; mkdir -p $$work; cp -r $(RTL_DIR) $$work/rtl; \
	  (cd $$work && patch -s -p1 < $(abspath tests/faults)/$$name.patch) || { echo "ERROR $$name does not apply"; status=1; continue; }; \
	  printf '%s\n' $(abspath model/vsu_model_pkg.sv) $$work/rtl/*.v $$work/rtl/macro_models/*.v \
	    $(abspath tests/models/ICGx1_ASAP7_75t_L.v) $(abspath tb/vsu_tb.sv) $(abspath tb/vsu_latency_monitors.sv) > $$work/files.f; \
	  if $(call latency_run,$$work/files.f,$$work/rtl,$$run,$$work/$$run.log); then \
	    echo "FAIL $$name: the monitors passed"; status=1; \
	  elif grep -q "^LATENCY FAIL .*: $$message: .* over the bound of" $$work/$$run.log; then \
	    echo "PASS $$name: $$(grep -m 1 "^LATENCY FAIL .*: $$message: " $$work/$$run.log)"; \
	  else echo "FAIL $$name: the run failed without the $$message message"; status=1; fi; \
	done; exit $$status

# The bench with the latency monitors on the routed netlists of the top and both partitions. The
# platform's cell models exist for one flavour, whose function the others share, so the copies take
# its cell names. The gate probe reads the slices' open-line and fault registers, and the runs fail
# without it.
LATENCY_GATES := $(LATENCY_BUILD)/gates
LATENCY_LEVELS := vsu vsu_slice vsu_splitter
LATENCY_THREADS ?= 4
LATENCY_FAULTS_GATES := fb_:test=faults:fault bc_:test=strided:beat

# gate_files(TOP.v, FILES.f): the bench, the monitors and the gate probe with the netlists' copies
define gate_files
printf '%s\n' $(abspath model/vsu_model_pkg.sv) $(abspath $(1)) $(foreach level,vsu_slice vsu_splitter,$(abspath $(LATENCY_GATES))/netlists/$(level).v) \
  $(PLATFORM_DIR)/verilog/stdcell/*.v $(abspath $(RTL_DIR))/macro_models/*.v $(abspath tb/vsu_tb.sv) \
  $(abspath tb/vsu_latency_monitors.sv) $(abspath tb/vsu_latency_gate_probe.sv) > $(2)
endef

latency_gate_run = poppy sim -f $(1) -Itb -I$(RTL_DIR) -nospecify --top vsu_tb --top vsu_latency_monitors --seed 1 \
  --threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS) +latency_registers $$(echo $(2) | sed 's/^/+/; s/,/ +/g') \
  > $(3) 2>&1 && grep -qx 'BENCH PASS' $(3) && ! grep -q '^LATENCY FAIL' $(3) && tail -n 1 $(3) | grep -qx 'LATENCY PASS'

.PHONY: latency-gates-netlists bench-latency-gates latency-gates-fault

latency-gates-netlists:
	rm -rf $(LATENCY_GATES)/netlists && mkdir -p $(LATENCY_GATES)/netlists
	$(foreach level,$(LATENCY_LEVELS),sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(BUILD)/$(level)/final.v > $(LATENCY_GATES)/netlists/$(level).v && ) true

# every bench run on the netlists, with the worst beat and fault latency of each
bench-latency-gates: latency-gates-netlists
	rm -rf $(LATENCY_GATES)/runs && mkdir -p $(LATENCY_GATES)/runs
	$(call gate_files,$(LATENCY_GATES)/netlists/vsu.v,$(LATENCY_GATES)/runs/files.f)
	status=0; for run in $(BENCH_RUNS); do \
	  log=$(LATENCY_GATES)/runs/$$run.log; \
	  if $(call latency_gate_run,$(LATENCY_GATES)/runs/files.f,$$run,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  beat=$$(sed -n 's/^FIGURE beat_latency_cycles //p' $$log); fault=$$(sed -n 's/^FIGURE fault_latency_cycles //p' $$log); \
	  echo "$$verdict $$run beat $${beat:--} fault $${fault:--}"; \
	done; exit $$status

# two stations planted on every slice's fb_ and bc_ inputs in the top's netlist must each fail
# their run with the monitor's message
latency-gates-fault: latency-gates-netlists
	status=0; for fault in $(LATENCY_FAULTS_GATES); do \
	  prefix=$${fault%%:*}; rest=$${fault#*:}; run=$${rest%%:*}; message="$${rest#*:} latency"; \
	  work=$(LATENCY_GATES)/faults/$$prefix; rm -rf $$work; mkdir -p $$work; \
	  python3 scripts/plant_stations.py $(LATENCY_GATES)/netlists/vsu.v $$work/vsu.v --module vsu_slice --prefix $$prefix --stations 2 || status=1; \
	  $(call gate_files,$$work/vsu.v,$$work/files.f); \
	  if $(call latency_gate_run,$$work/files.f,$$run,$$work/$$run.log); then \
	    echo "FAIL $$prefix: the monitors passed"; status=1; \
	  elif grep -q "^LATENCY FAIL .*: $$message: .* over the bound of" $$work/$$run.log; then \
	    echo "PASS $$prefix: $$(grep -m 1 "^LATENCY FAIL .*: $$message: " $$work/$$run.log)"; \
	  else echo "FAIL $$prefix: the run failed without the $$message message"; status=1; fi; \
	done; exit $$status
