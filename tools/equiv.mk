# Equivalence of the slice's placed netlist to its RTL, with scan held off

BUILD ?= build
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_EQUIV_LIBS = $(foreach vt,$(SLICE_VTS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(ASAP7_LIB_DIR)/fakeram_256x64.lib
comma = ,

# The checker refuses paths through the build link and inputs in its working folder, so it runs
# in the link's real folder with its inputs one level below. The reference leaves out scan_out,
# which the RTL ties low and the layout stitched; the RTL's one constant x may match any value.
.PHONY: slice-equiv
slice-equiv: $(BUILD)/scu_slice/placed.odb
	@set -e; work=$$(realpath $(BUILD))/scu_slice/equiv; rm -rf $$work; mkdir -p $$work/in; \
	BUILD_DIR=$(BUILD)/scu_slice VTS="$(SLICE_VTS)" NETLIST_OUT=$$work/in/placed.v \
	    $(PNR_RUN) flow/scu_slice/netlist.tcl > $$work/netlist.log 2>&1; \
	gatesyn ref --top scu_slice $(addprefix --lib ,$(SLICE_EQUIV_LIBS)) -o $$work/in/ref.v \
	    --findings $$work/ref.findings --remove-port scan_out $(RTL_FILES) > $$work/ref.log 2>&1; \
	cp -r $(BUILD)/scu_slice/stages $$work/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'scu_slice'"; \
	  echo "verilog_design2_top: 'scu_slice'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(SLICE_EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['geo_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	cd $$work && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }; \
	grep -o "Verdict: .*(exit 0)" run.log
