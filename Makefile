LEVELS = jet_finder jet_trigger
STAGES = synth floorplan place cts route eco finish
LEVEL ?= jet_finder
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# Yosys's abc stalls on a dumb terminal with a long temporary path.
export TMPDIR = /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM = xterm
endif

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
targets = $(STAGES) abstract timing image clean
.PHONY: $(targets) prepare-views $(foreach level,$(LEVELS),$(addsuffix -$(level),$(targets)))

build = $(CURDIR)/build/$(LEVEL)
results = $(build)/results/sky130hd/$(LEVEL)/base
stamps = $(build)/stamps
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(build) NUM_CORES=$(NUM_CORES)

# stage inputs
config = flow/$(LEVEL)/config.mk
rtl_jet_finder = rtl/jet_pkg.sv rtl/jet_compare_swap.sv $(wildcard rtl/jet_finder*.sv)
rtl_jet_trigger = $(wildcard rtl/*.sv)
views_jet_trigger = flow/prepare_views.sh $(addprefix build/views/jet_finder/jet_finder,.lef _slow.lib _typical.lib _fast.lib)
synth_inputs = $(config) $(rtl_$(LEVEL)) $(views_$(LEVEL)) $(wildcard constraints/$(LEVEL)*.sdc)
floorplan_inputs = $(config) flow/scan_swap.tcl $(wildcard $(addprefix flow/$(LEVEL)/,outline.tcl macros.tcl pdn.tcl))
place_inputs = $(config) flow/scan_stitch.tcl flow/padding.tcl $(wildcard flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/port_buffers*.tcl flow/$(LEVEL)/mask_words.tcl flow/$(LEVEL)/mask_words_release.tcl)
cts_inputs = $(config) flow/post_cts.tcl flow/padding.tcl $(wildcard constraints/$(LEVEL)*.sdc flow/$(LEVEL)/clock_*.tcl)
route_inputs = $(config) $(wildcard flow/$(LEVEL)/global_route.tcl flow/$(LEVEL)/antennas.tcl)
eco_inputs = $(config) $(wildcard flow/$(LEVEL)/eco*.tcl constraints/$(LEVEL)*.sdc)
finish_inputs = $(config)

# A stage runs again when the content of its inputs or of the stage before it changes. Its stamp holds that hash.
# $(1) stage, $(2) command, $(3) file it leaves, $(4) stage before
define stage_recipe
	@mkdir -p $(stamps)
	@hash=$$(cat $(if $(4),$(stamps)/$(4)) $($(1)_inputs) | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(stamps)/$(1) 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(stamps)/$(1); \
	  $(2) && echo $$hash > $(stamps)/$(1); \
	fi
endef

# The top needs the SRAM views and the partition's abstract.
synth: $(if $(filter jet_trigger,$(LEVEL)),prepare-views abstract-jet_finder)
	$(call stage_recipe,synth,$(orfs) do-yosys-canonicalize do-yosys do-1_synth,$(results)/1_synth.odb,)

floorplan: synth
	$(call stage_recipe,floorplan,$(orfs) do-floorplan,$(results)/2_floorplan.odb,synth)

place: floorplan
	$(call stage_recipe,place,$(orfs) do-place,$(results)/3_place.odb,floorplan)

cts: place
	$(call stage_recipe,cts,$(orfs) do-cts,$(results)/4_cts.odb,place)

route: cts
	$(call stage_recipe,route,$(orfs) do-route,$(results)/5_route.odb,cts)

# A level with an ECO script repairs its routed database on extracted parasitics, sizes up the drivers that are still
# over their limits once the repair's own nets are routed and extracted, then repairs antennas, and sizes and repairs
# antennas once more, since the antenna buffers load their nets' drivers (run top-31 left the input of one at 0.87 ns
# of slew at ss). It writes the result as 5_route.odb, from the route stage's 5_3_fillcell.odb, so the ECO can run
# again on the same input. Each step is a session of its own: the parasitics are extracted apart from any route, and
# the diodes are routed in a session that has not routed before.
eco_script = $(wildcard flow/$(LEVEL)/eco.tcl)
eco_session = ECO_DATABASE=$(3) ECO_OUTPUT=$(4) ECO_STEP=$(5) $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/$(LEVEL)/$(1).tcl \
	  RUN_LOG_NAME_STEM=5_4_$(2)
# A session whose route stopped on a pin without access point runs again, with that pin's instance listed
# (eco_edit.tcl). Each attempt's log is kept.
logs = $(build)/logs/sky130hd/$(LEVEL)/base
eco_routed_session = for attempt in 1 2 3; do \
	    $(call eco_session,$(1),$(2),$(3),$(4),$(5)) && break; \
	    cp $(logs)/5_4_$(2).log $(logs)/5_4_$(2)_attempt$$attempt.log; \
	    grep -q 'DRT-1231' $(logs)/5_4_$(2).log && [ $$attempt -lt 3 ] || exit 1; \
	  done
eco_command = rm -f $(results)/eco_access_instances.txt && \
	  $(call eco_session,eco_parasitics,eco_parasitics_1,5_3_fillcell) && \
	  $(call eco_routed_session,eco,eco_repair,5_3_fillcell,5_4_eco_repair,repair) && \
	  $(call eco_session,eco_parasitics,eco_parasitics_2,5_4_eco_repair) && \
	  $(call eco_routed_session,eco,eco_resize,5_4_eco_repair,5_4_eco_resize,resize) && \
	  $(call eco_routed_session,eco_antennas,eco_antennas,5_4_eco_resize,5_4_eco_antennas) && \
	  $(call eco_session,eco_parasitics,eco_parasitics_3,5_4_eco_antennas) && \
	  $(call eco_routed_session,eco,eco_resize_2,5_4_eco_antennas,5_4_eco_resize_2,resize) && \
	  $(call eco_routed_session,eco_antennas,eco_antennas_2,5_4_eco_resize_2,5_route) && \
	  ECO_REPORT=1 $(call eco_session,eco_parasitics,eco_parasitics_4,5_route)
eco: route
	$(if $(eco_script),$(call stage_recipe,eco,$(eco_command),$(results)/5_route_slow.spef,route),@echo "$(LEVEL) eco: none")

finish: eco
	$(call stage_recipe,finish,$(orfs) do-finish do-gds,$(results)/6_final.gds,$(if $(eco_script),eco,route))

# run-time copies of the SRAM views
prepare-views:
	flow/prepare_views.sh $(CURDIR)/build/views

# Partition views: a LEF and one Liberty per corner, each corner in a session of its own. ABSTRACT_STAGE=4_cts lets
# the top start before the partition is routed.
ABSTRACT_STAGE ?= 6_final
views = $(CURDIR)/build/views/$(LEVEL)
abstract_inputs = flow/write_abstract.tcl $(wildcard constraints/$(LEVEL)*.sdc)
abstract_command = for corner in slow typical fast; do \
	  $(orfs) run RUN_SCRIPT=$(CURDIR)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner \
	    ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW_DIR=$(views) || exit 1; \
	done
abstract: $(if $(filter 6_final,$(ABSTRACT_STAGE)),finish,cts)
	$(call stage_recipe,abstract,$(abstract_command),$(views)/$(LEVEL).lef,$(if $(filter 6_final,$(ABSTRACT_STAGE)),finish,cts))

# Hand-off views of both levels: GDS, abstract LEF, Liberty at three corners, netlists with and without power pins,
# SPEF, and SDC by mode and corner. They are taken from the build folder's routed results, sign-off outputs and macro
# views, or from another build folder: make handoff HANDOFF_INPUTS=/path/to/build
HANDOFF_INPUTS ?= $(CURDIR)/build
HANDOFF_DIR ?= $(CURDIR)/build/handoff
handoff_corners = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
handoff_view_ss_100C_1v60 = slow
handoff_view_tt_025C_1v80 = typical
handoff_view_ff_n40C_1v95 = fast
handoff_modes_jet_finder = func shift
handoff_modes_jet_trigger = func mbist shift
handoff_srams = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
handoff_macros_jet_trigger = $(foreach sram,$(handoff_srams),$(HANDOFF_INPUTS)/views/sram/$(sram)_$(1).lib) \
  $(HANDOFF_INPUTS)/views/jet_finder/jet_finder_$(1).lib
handoff_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
  $(call handoff_macros_$(LEVEL),$(handoff_view_$(1)))
handoff_out = $(HANDOFF_DIR)/$(LEVEL)
handoff_logs = $(HANDOFF_DIR)/logs/$(LEVEL)
handoff_signoff = $(HANDOFF_INPUTS)/signoff/$(LEVEL)
handoff_session = env HANDOFF_DESIGN=$(LEVEL) HANDOFF_ODB=$(handoff_signoff)/layout/final.odb \
  HANDOFF_SPEF_DIR=$(handoff_signoff)/parasitics HANDOFF_CONSTRAINTS=$(CURDIR)/constraints/$(LEVEL).sdc \
  HANDOFF_OUT=$(handoff_out) HANDOFF_WORK=$(handoff_logs) \
  HANDOFF_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach corner,$(handoff_corners),HANDOFF_LIBERTY_$(corner)="$(call handoff_liberty,$(corner))") \
  openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(CURDIR)/flow/write_handoff.tcl
handoff_files = $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL).pg.v \
  $(foreach corner,$(handoff_corners),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef \
    $(foreach mode,$(handoff_modes_$(LEVEL)),$(LEVEL)_$(mode)_$(corner).sdc))
.PHONY: handoff handoff-level
handoff:
	$(MAKE) --no-print-directory handoff-level LEVEL=jet_finder
	$(MAKE) --no-print-directory handoff-level LEVEL=jet_trigger

handoff-level:
	rm -rf $(handoff_out) $(handoff_logs)
	mkdir -p $(handoff_out) $(handoff_logs)
	cp $(HANDOFF_INPUTS)/$(LEVEL)/results/sky130hd/$(LEVEL)/base/6_final.gds $(handoff_out)/$(LEVEL).gds
	cp $(handoff_signoff)/layout/final.v $(handoff_out)/$(LEVEL).v
	cp $(handoff_signoff)/layout/final.pg.v $(handoff_out)/$(LEVEL).pg.v
	@for corner in $(handoff_corners); do \
	  cp $(handoff_signoff)/parasitics/$$corner.spef $(handoff_out)/$(LEVEL)_$$corner.spef || exit 1; \
	done
	@# the modes' constraints first, since the timing models are made from the function's
	@for mode in $(handoff_modes_$(LEVEL)); do for corner in $(handoff_corners); do \
	  echo "$(LEVEL): constraints of $$mode at $$corner"; \
	  HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_CORNERS=$$corner $(handoff_session) \
	    > $(handoff_logs)/sdc_$${mode}_$$corner.log 2>&1 || \
	    { tail -5 $(handoff_logs)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(handoff_corners); do \
	  echo "$(LEVEL): timing model at $$corner"; \
	  HANDOFF_STEP=liberty HANDOFF_CORNERS=$$corner $(handoff_session) \
	    > $(handoff_logs)/liberty_$$corner.log 2>&1 || { tail -5 $(handoff_logs)/liberty_$$corner.log; exit 1; }; \
	done
	@echo "$(LEVEL): abstract"
	@HANDOFF_STEP=lef $(handoff_session) > $(handoff_logs)/lef.log 2>&1 || { tail -5 $(handoff_logs)/lef.log; exit 1; }
	@missing=0; \
	for file in $(handoff_files); do \
	  [ -s $(handoff_out)/$$file ] || { echo "$(LEVEL): no $$file"; missing=1; }; \
	done; \
	grep -h -E '^(\[)?(WARNING|Warning)' $(handoff_logs)/*.log | sort | uniq -c; \
	ls -l $(handoff_out); \
	exit $$missing

# timing report: make timing LEVEL=jet_finder REPORT_STAGE=3_place CORNER=slow MODE=func
REPORT_STAGE ?= 3_place
CORNER ?= slow
MODE ?= func
timing:
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(REPORT_STAGE)_$(CORNER)_$(MODE) \
	  CORNERS=$(CORNER) REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$(MODE)

# pictures and a trial global route: make image LEVEL=jet_finder REPORT_STAGE=3_place
image:
	$(orfs) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl RUN_LOG_NAME_STEM=image_$(REPORT_STAGE) CORNERS=slow \
	  REPORT_STAGE=$(REPORT_STAGE) LAYOUT_PICTURES=$(CURDIR)/flow/layout_pictures.tcl

clean:
	rm -rf $(build)

# per level: make place-jet_finder
$(foreach level,$(LEVELS),$(foreach target,$(targets),$(eval $(target)-$(level): ; @$$(MAKE) --no-print-directory $(target) LEVEL=$(level))))

# RUN names the run whose outputs the generated tables come from (chains, SRAM slack, partition budgets)
RUN ?= this build

# bench vectors from the reference model, at the package's CANDIDATES
candidates = $(shell sed -n 's/.*parameter int CANDIDATES = \([0-9]*\);.*/\1/p' rtl/jet_pkg.sv)
.PHONY: vectors
vectors:
	python3 model/generate_cases.py --candidates $(candidates)

# The top synthesized with the partition as a black box, for the constraint check of a landing, which has no
# partition views.
ci_top = $(CURDIR)/build/ci/jet_trigger
ci_sram_libs = $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(CURDIR)/build/views/sram/$(sram)_typical.lib)
.PHONY: ci-synth-jet_trigger
ci-synth-jet_trigger: prepare-views
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/jet_trigger/config.mk WORK_HOME=$(ci_top) \
	  NUM_CORES=$(NUM_CORES) SYNTH_BLACKBOXES=jet_finder ADDITIONAL_LIBS="$(ci_sram_libs)" \
	  VERILOG_FILES="$(CURDIR)/rtl/jet_pkg.sv $(filter-out $(CURDIR)/rtl/jet_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))" \
	  do-yosys-canonicalize do-yosys
	# the black box keeps its parameters, which a netlist reader does not take
	perl -0pe 's/jet_finder #\(.*?\) (u_finder\d)/jet_finder $$1/gs' $(ci_top)/results/sky130hd/jet_trigger/base/1_2_yosys.v > $(ci_top)/synth.v

# The project's own checks on the sign-off outputs of both levels under build/signoff
.PHONY: scan-shift scan-shift-jet_finder scan-chains four-state flat-checks sim-checks-bad-input flat-checks-bad-input abstract-checks-bad-input antenna-boundary antenna-boundary-bad-input
scan-shift:
	scripts/scan_shift_simulation.sh

# chain table of the test description, from both final netlists: make scan-chains RUN=top-7
scan-chains:
	python3 scripts/scan_chains.py --run "$(RUN)"

scan-shift-jet_finder:
	scripts/scan_shift_simulation.sh --level jet_finder

four-state:
	scripts/four_state_simulation.sh

flat-checks:
	status=0; scripts/flat_timing.sh || status=1; python3 scripts/ir_split.py || status=1; \
	python3 scripts/sram_slack_table.py --run "$(RUN)" --output doc/sram_slack.rst || status=1; \
	python3 scripts/partition_budget_table.py --run "$(RUN)" --output doc/partition_budgets.rst || status=1; \
	exit $$status

# the same checks on damaged copies of their inputs, each of which must fail
sim-checks-bad-input:
	scripts/sim_checks_bad_input.sh

flat-checks-bad-input:
	scripts/flat_checks_bad_input.sh

abstract-checks-bad-input:
	scripts/abstract_checks_bad_input.sh

# antennas of the nets across the partitions' edges, on the two final databases joined
antenna-boundary:
	mkdir -p build/antenna_boundary
	FLOW_HOME=$(FLOW_HOME) TOP_DATABASE=build/jet_trigger/results/sky130hd/jet_trigger/base/6_final.odb \
	  PARTITION_DATABASE=build/jet_finder/results/sky130hd/jet_finder/base/6_final.odb \
	  REPORT=build/antenna_boundary/final.txt openroad -exit -no_init scripts/antenna_boundary.tcl

antenna-boundary-bad-input:
	scripts/antenna_boundary_checks.sh

# Sign-off from a clean checkout: both levels to GDS, the partition's views, the signoff command at both levels, the
# project's own checks, the chain table and the hand-off views. Every step runs, and the target fails if any failed.
# The floorplan check judges the placed databases, whose utilization the specification sets; the tree, hold buffers and
# diodes take the routed partition to 56.9% (release run).
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) finish-jet_finder abstract-jet_finder finish-jet_trigger || status=1; \
	signoff run signoff/jet_finder.toml || status=1; \
	signoff run signoff/jet_trigger.toml || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) flat-checks || status=1; \
	$(MAKE) antenna-boundary || status=1; \
	$(MAKE) scan-chains || status=1; \
	$(MAKE) handoff || status=1; \
	for level in jet_finder jet_trigger; do \
	  LEVEL=$$level DATABASE=build/$$level/results/sky130hd/$$level/base/3_place.odb CONFIG=flow/$$level/config.mk \
	    openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	done; \
	exit $$status
