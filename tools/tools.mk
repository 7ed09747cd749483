# TOOLS
GATESYN  ?= gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# SYNTHESIS
# tools/synth.tcl reads everything from the environment. $(1) and $(2) can
# name other RTL files and another output folder.
SYNTH_EFFORT ?= high
SYNTH_FIGURES ?=
define run_synthesis
	DESIGN_NAME='$(DESIGN)' RTL_FILES='$(or $(1),$(RTL_FILES))' SDC_FILE='$(FLOW_SDC)' \
	SYNTH_DIR='$(or $(2),$(SYNTH_DIR))' NUM_CORES='$(NUM_CORES)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_FIGURES='$(SYNTH_FIGURES)' \
	SYNTH_LIB_FILES='$(SLOW_CELL_LIBS) $(MACRO_LIBS)' SYNTH_LEF_FILES='$(CELL_LEFS) $(MACRO_LEFS)' \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' PLATFORM_DIR='$(PLATFORM_DIR)' \
	$(GATESYN) --run-record $(or $(2),$(SYNTH_DIR))/run.json tools/synth.tcl > $(or $(2),$(SYNTH_DIR))/synth.log 2>&1 \
	  || { tail -40 $(or $(2),$(SYNTH_DIR))/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-041\|FLOW-042" $(or $(2),$(SYNTH_DIR))/synth.log || true
endef

# LAYOUT
# The stock flow runs on the router's own binary; the netlist comes from
# synthesis above, so the flow's own synthesis targets are marked done (-o).
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ORFS_ARGS) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# One layout script in a fresh session of the router.
run_layout_tcl = $(LAYPNR) -exit -no_splash
# Pictures need the GUI build of OpenROAD, which reads DEF only.
run_picture_tcl = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash

# EQUIVALENCE
# Reference from the RTL without the scan outputs, which only the netlist
# drives; the job holds scan_en at 0 and turns the pulse rule off because of
# the two clocks. The checker refuses links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(GATESYN) ref --top $(DESIGN) --lib '$(SLOW_CELL_LIBS) $(MACRO_LIBS)' \
	  $(foreach port,scan_out,--remove-port $(port)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.found $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/eq_netlist.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_CELL_LIBS) $(MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, noc_clk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

# MUTANT PROOF
# The activation source's count with one clear lost ($(1): rst_n, init or
# flush) against the original, in the pointwise unit from reset. eqcheck
# refutes a real change there but found no relation for the lost reset in
# 1,385 s (logs/mutant_proof_eqcheck.txt), so the proof is split. eqcheck
# shows, register by register, that the issue logic reads the FIFO's
# available flag only while a projection or SE phase runs, and the grep that
# nothing else in the unit reads it. sby then proves on the original unit,
# with the mutant's count beside its own, that the two agree whenever such a
# phase runs. The FIFO's push and pop and the phase done flags are cut to
# free inputs, so the clock-gated banks behind them leave the cone, which
# must hold core clock registers alone.
MUTANT_DIR = $(CURDIR)/build/mutant_proof
MUTANT_LIB = $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(SLOW_CELL_LIBS))
MUTANT_CUTS = u_issue.act_pop act_pop u_act_source.pop u_act_source.push \
	u_lb_writer.exp_done exp_done u_squeeze.fc1_done fc1_done u_gate_writer.fc2_done fc2_done \
	u_packer.proj_done proj_done u_packer.reject_done reject_done
mutant_rtl = $(patsubst $(CURDIR)/rtl/anthurium_act_source.sv,$(1),$(addprefix $(CURDIR)/,$(RTL_FILES)))
define run_mutant_proof
	rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in
	@test $$(grep -cw act_available rtl/anthurium_pointwise.sv) -eq 3 \
	  || { echo "the pointwise unit reads act_available outside the issue logic"; exit 1; }
	tclsh tools/gated_issue.tcl rtl/anthurium_pw_issue.sv $(MUTANT_DIR)/$(1)/gated_issue.sv
	@$(GATESYN) ref --top anthurium_pw_issue --lib $(MUTANT_LIB) -o $(MUTANT_DIR)/$(1)/in/issue.v \
	  --findings $(MUTANT_DIR)/$(1)/in/issue.found $(RTL_FILES) > $(MUTANT_DIR)/$(1)/issue_ref.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$(1)/issue_ref.log; exit 1; }
	@printf '%s\n' \
	  "read_liberty -lib $(MUTANT_LIB)" \
	  "read_slang --ignore-assertions --top anthurium_pw_issue $(patsubst $(CURDIR)/rtl/anthurium_pw_issue.sv,$(MUTANT_DIR)/$(1)/gated_issue.sv,$(addprefix $(CURDIR)/,$(RTL_FILES)))" \
	  "hierarchy -top anthurium_pw_issue" \
	  "proc" "flatten" "memory -nomap" "memory_map" "opt_clean" "techmap" "setundef -zero" "opt_clean" \
	  "write_verilog -noattr -noexpr $(MUTANT_DIR)/$(1)/in/gated.v" > $(MUTANT_DIR)/$(1)/gated.ys
	TMPDIR=/tmp yosys -q -l $(MUTANT_DIR)/$(1)/gated.log $(MUTANT_DIR)/$(1)/gated.ys
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/issue.v', 'in/issue.v.boxes']" \
	  "  - ['in/gated.v', 'in/issue.v.boxes']" \
	  "verilog_design1_top: 'anthurium_pw_issue'" \
	  "verilog_design2_top: 'anthurium_pw_issue'" \
	  "liberty_files: ['$(MUTANT_LIB)']" \
	  "mode: strict" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: [clk]" \
	  "threads: 2" \
	  "budget_wall_s: 600" \
	  "report_json: issue.json" \
	  "log_file: issue_eqcheck.log" > $(MUTANT_DIR)/$(1)/issue.yaml
	cd "$$(realpath $(MUTANT_DIR)/$(1))" && $(EQCHECK) --config issue.yaml > issue_run.log 2>&1; \
	  status=$$?; tail -1 issue_run.log; exit $$status
	tclsh tools/mutant_copy.tcl $(1) shadow rtl/anthurium_act_source.sv $(MUTANT_DIR)/$(1)/act_source.sv
	@printf '%s\n' \
	  "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
	  "read_liberty -lib $(MUTANT_LIB)" \
	  "read_slang --ignore-assertions --top anthurium_pointwise $(call mutant_rtl,$(MUTANT_DIR)/$(1)/act_source.sv)" \
	  "hierarchy -top anthurium_pointwise" \
	  "proc" "opt_clean" \
	  "select -assert-count $(words $(MUTANT_CUTS)) $(addprefix w:,$(MUTANT_CUTS))" \
	  "cutpoint $(addprefix w:,$(MUTANT_CUTS))" \
	  "flatten" "opt_clean" \
	  "add -assert u_act_source.proof_agrees -if u_act_source.running" \
	  "add -assume u_act_source.proof_start" \
	  'select -set proof t:$$assert t:$$assume %u %ci*:-$$dff[CLK]' \
	  'select -assert-none @proof t:$$dff %i w:clk %co:+$$dff[CLK] %d' \
	  'tee -o cone.txt select -list @proof t:$$dff %i' \
	  'delete t:* @proof %d' \
	  "opt_clean" > $(MUTANT_DIR)/$(1)/count.sby
	cd $(MUTANT_DIR)/$(1) && TMPDIR=/tmp timeout 600 sby -f count.sby > count.log 2>&1; \
	  status=$$?; grep "summary\|DONE" count.log | tail -4; exit $$status
endef

# SIMULATION
# One testbench run in four-state simulation with the RTL assertions on: $(1)
# is the file list, $(2) the run's plusargs, $(3) its log, and $(4) the core
# clock period in ns if not the released 0.9375. The two kit cells that the
# RTL instantiates come from the kit's own models. SIM_INCLUDE_DIRS holds the
# bench's include folders. The simulator exits 1 on a failed assertion and 0
# on BENCH FAIL, so its status is kept in LOG.status for callers that expect
# a run to fail.
SIM_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_TOP ?= anthurium_irb_tb
define run_simulation
	$(POPPY) sim -f $(1) $(addprefix +incdir+,$(SIM_INCLUDE_DIRS)) -v $(SIM_CELL_MODELS) \
	  --timescale 1ns/1ps --top $(SIM_TOP) $(2) +period_ns=$(or $(4),0.9375) > $(3) 2>&1; status=$$?; \
	  echo $$status > $(3).status; tail -1 $(3); test $$status -eq 0 && test "$$(tail -1 $(3))" = "BENCH PASS"
endef

# SCAN SHIFT SIMULATION
# The kit's cell models have zero delays, so their specify blocks are left
# out and the netlist starts from X. The file list is the last argument.
SCAN_SIMULATOR = $(POPPY) sim -nospecify --timescale 1ns/1ps --top scan_flush_tb -f
