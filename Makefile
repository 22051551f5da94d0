# ============================================================================
# Makefile
# Implementation flow of vpu_lane and vpu_top
# ============================================================================

BUILD    ?= build
NUM_THREADS ?= 8

YOSYS    := yosys -c
OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
STAGE    := flow/lib/stage.sh

LANE     := $(BUILD)/vpu_lane
TOP      := $(BUILD)/vpu_top

# Every target-specific variable is private: it reaches its own target's
# recipe and no prerequisite's, so a stage gets the same variables whichever
# target reaches it first (tests/flow/check_stage_vars.py).

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

COMMON_RTL   := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL     := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL      := $(sort $(wildcard rtl/top/*.sv))
SENSOR_VIEWS := $(sort $(wildcard views/sensor/*.lib views/sensor/*.lef))

SYNTH_FLOW   := flow/lib/platform.tcl flow/lib/synth.tcl
OPEN_FLOW    := flow/lib/platform.tcl flow/lib/open.tcl
SCAN_FLOW    := $(OPEN_FLOW) flow/lib/scan.tcl
PLACE_FLOW   := $(OPEN_FLOW) flow/lib/place.tcl flow/lib/stitch.tcl flow/lib/spares.tcl
CLOCK_FLOW   := $(OPEN_FLOW) flow/lib/clock.tcl
REPORT_FLOW  := $(OPEN_FLOW) flow/lib/report.tcl

.PHONY: lane-synth lane-scan lane-floorplan lane-place lane-report lane-clock lane-route lane-detail lane-fix lane-gds lane-views lane-final
.PHONY: lane-abstract lane-checks lane-netlist top-netlist lane-picture top-picture top-gds-picture lane-spares-picture top-spares-picture
.PHONY: top-synth top-scan top-floorplan top-place top-report top-clock top-route top-detail top-fix top-eco top-gds top-final top-checks
.PHONY: flow ci-flow check-floorplan early early-lane early-top ci model bench signoff signoff-lane signoff-base
.PHONY: lane-handoff top-handoff sensor-handoff views
.PHONY: hold-views
.PHONY: lane-power top-power

flow: lane-report lane-final top-report top-final

# ----------------------------------------------------------------------------
# vpu_lane
# ----------------------------------------------------------------------------

lane-synth: private export BLOCK := vpu_lane
lane-synth: private export BLOCK_DIR := $(LANE)
lane-synth:
	@$(STAGE) $(LANE) synth "$(COMMON_RTL) $(LANE_RTL) $(SYNTH_FLOW) flow/vpu_lane/setup.tcl" \
	  $(YOSYS) flow/lib/synth.tcl
	@grep -E " cells$$|Chip area" $(LANE)/synth_stat.rpt

lane-scan: private export BLOCK := vpu_lane
lane-scan: private export BLOCK_DIR := $(LANE)
lane-scan: lane-synth
	@$(STAGE) $(LANE) scan "$(LANE)/synth.stamp $(SCAN_FLOW) flow/vpu_lane/setup.tcl" \
	  $(OPENROAD) flow/lib/scan.tcl

lane-floorplan: private export BLOCK := vpu_lane
lane-floorplan: private export BLOCK_DIR := $(LANE)
lane-floorplan: lane-scan
	@$(STAGE) $(LANE) floorplan "$(LANE)/scan.stamp $(OPEN_FLOW) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/vpu_lane/setup.tcl flow/vpu_lane/floorplan.tcl flow/vpu_lane/pdn.tcl" \
	  $(OPENROAD) flow/lib/floorplan.tcl

lane-place: private export BLOCK := vpu_lane
lane-place: private export BLOCK_DIR := $(LANE)
lane-place: lane-floorplan
	@$(STAGE) $(LANE) place "$(LANE)/floorplan.stamp $(PLACE_FLOW) flow/vpu_lane/setup.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/place.tcl

lane-report: private export BLOCK := vpu_lane
lane-report: private export BLOCK_DIR := $(LANE)
lane-report: private export QT_QPA_PLATFORM := offscreen
lane-report: lane-place
	@MODE=func  $(STAGE) $(LANE) report_func  "$(LANE)/place.stamp $(REPORT_FLOW) flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@MODE=shift $(STAGE) $(LANE) report_shift "$(LANE)/place.stamp $(REPORT_FLOW) flow/vpu_lane/shift.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@grep -hE "^worst slack|^tns|^Cells|^Macros|^SLVT|^Cell area|^Utilization" $(LANE)/report_func.log $(LANE)/report_shift.log

# Workload power at TT of a stage from the clock tree on (POWER_DB, by
# default the level's latest), by class. The activity is the bench's
# sustained workload run on the RTL, renamed to each level's netlist.
# ACTIVITY_STAGE is expanded in the recipe that runs it.
ACTIVITY        := $(BUILD)/power
ACTIVITY_INPUTS := $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) tb/vpu_tb.sv tb/vpu_sensor_stim_pkg.sv \
  $(sort $(wildcard views/sram/*.v tests/cases/workload.*)) views/sensor/droop_thermal_sensor_model.sv \
  tests/models/icg_cell.v tests/power/activity.sh tests/power/flatten_saif tests/power/power_trace.sv
ACTIVITY_STAGE   = BUILD=$(BUILD) $(STAGE) $(ACTIVITY) activity "$(ACTIVITY_INPUTS)" sh tests/power/activity.sh

POWER_STAGES  := clock.odb:clock route.odb:route final.odb:detail eco.odb:eco
power_stage    = $(patsubst $(1):%,%,$(filter $(1):%,$(POWER_STAGES)))
LANE_POWER_DB := $(or $(POWER_DB),$(notdir $(lastword $(LANE)/clock.odb $(wildcard $(LANE)/route.odb $(LANE)/final.odb))))
LANE_POWER    := $(LANE)/power_$(basename $(LANE_POWER_DB))

lane-power: private export BLOCK := vpu_lane
lane-power: private export BLOCK_DIR := $(LANE)
lane-power: private export POWER_DB := $(LANE_POWER_DB)
lane-power: private export POWER_SCOPE := vpu_tb/dut/u_lane0
lane-power: private export POWER_ACTIVITY := $(ACTIVITY)/lane.saif
lane-power: lane-$(call power_stage,$(LANE_POWER_DB))
	@$(ACTIVITY_STAGE)
	@$(STAGE) $(LANE) $(notdir $(LANE_POWER)) "$(LANE)/$(call power_stage,$(LANE_POWER_DB)).stamp $(ACTIVITY)/activity.stamp $(OPEN_FLOW) flow/lib/power.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/power.tcl
	@grep -hE "^Parasitics|^Annotated|^Total" $(LANE_POWER).log
	@scripts/power_classes $(LANE_POWER)/instances.tsv $(LANE_POWER)/netlist.v

lane-clock: private export BLOCK := vpu_lane
lane-clock: private export BLOCK_DIR := $(LANE)
lane-clock: lane-place
	@$(STAGE) $(LANE) clock "$(LANE)/place.stamp $(CLOCK_FLOW) flow/vpu_lane/setup.tcl flow/vpu_lane/clock.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/vpu_lane/clock.tcl
	@grep -hE "^worst slack|^tns|^SLVT|^Mean register|^Hung" $(LANE)/clock.log

lane-route: private export BLOCK := vpu_lane
lane-route: private export BLOCK_DIR := $(LANE)
lane-route: lane-clock
	@$(STAGE) $(LANE) route "$(LANE)/clock.stamp $(CLOCK_FLOW) flow/lib/route.tcl flow/vpu_lane/setup.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/route.tcl
	@grep -hE "^worst slack|^tns|^Total |^SLVT" $(LANE)/route.log

lane-detail: private export BLOCK := vpu_lane
lane-detail: private export BLOCK_DIR := $(LANE)
lane-detail: lane-route
	@$(STAGE) $(LANE) detail "$(LANE)/route.stamp $(OPEN_FLOW) flow/lib/detail.tcl flow/vpu_lane/setup.tcl" \
	  $(OPENROAD) flow/lib/detail.tcl
	@grep -hE "Number of violations|ANT-0002|DPL-0001" $(LANE)/detail.log | tail -n 3

# The nets of any violation that the detailed route leaves are routed
# again (flow/lib/route_fix.tcl); with none, the stage changes nothing.
lane-fix: private export BLOCK := vpu_lane
lane-fix: private export BLOCK_DIR := $(LANE)
lane-fix: lane-detail
	@$(STAGE) $(LANE) fix "$(LANE)/detail.stamp $(OPEN_FLOW) flow/lib/route_fix.tcl flow/lib/drc_fix.tcl flow/vpu_lane/setup.tcl" \
	  $(OPENROAD) flow/lib/route_fix.tcl
	@grep -hE "Route fix" $(LANE)/fix.log | tail -n 3

lane-gds: lane-fix
	@$(STAGE) $(LANE) gds "$(LANE)/fix.stamp flow/lib/stream.sh" \
	  sh flow/lib/stream.sh $(LANE) vpu_lane

lane-views: private export BLOCK := vpu_lane
lane-views: private export BLOCK_DIR := $(LANE)
# The abstract, parasitics and insertion come first, then the early and
# late Liberty that the top reads, one session a corner for each. The
# three corners run side by side, each in its own log: only SS writes the
# abstract, the netlist and the insertion, and every other file is named
# by its corner.
lane-views: lane-fix
	@$(STAGE) $(LANE) views "$(LANE)/fix.stamp $(OPEN_FLOW) flow/lib/abstract.tcl flow/lib/model.tcl flow/lib/bounds.tcl flow/lib/hold_views.tcl scripts/liberty_bounds.py flow/vpu_lane/func.sdc flow/vpu_lane/shift.sdc" \
	  sh -c 'pids=""; for corner in SS TT FF; do \
	      ( CORNER=$$corner VIEW_DB=final.odb VIEW_DIR=$(LANE)/views $(OPENROAD) flow/lib/abstract.tcl && \
	        CORNER=$$corner VIEW_DB=$(LANE)/final.odb VIEW_SPEF=$(LANE)/views/vpu_lane_$$corner.spef \
	        VIEW_SDC=flow/vpu_lane/func.sdc VIEW_DIR=$(LANE)/views WORK_DIR=$(LANE)/hold_views \
	        $(OPENROAD) flow/lib/hold_views.tcl ) > $(LANE)/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    cat $(LANE)/views_SS.log $(LANE)/views_TT.log $(LANE)/views_FF.log; exit $$status'
	@cp flow/vpu_lane/func.sdc  $(LANE)/views/vpu_lane_func.sdc
	@cp flow/vpu_lane/shift.sdc $(LANE)/views/vpu_lane_shift.sdc

lane-netlist: private export BLOCK := vpu_lane
lane-netlist: private export BLOCK_DIR := $(LANE)
lane-netlist: lane-fix
	@$(STAGE) $(LANE) netlist "$(LANE)/fix.stamp $(OPEN_FLOW) flow/lib/netlist.tcl" \
	  $(OPENROAD) flow/lib/netlist.tcl

lane-final: lane-gds lane-views lane-netlist

# The routed lane's picture for the documents
lane-picture: private export BLOCK := vpu_lane
lane-picture: private export BLOCK_DIR := $(LANE)
lane-picture: private export QT_QPA_PLATFORM := offscreen
lane-picture: lane-fix
	PICTURE_DB=final.odb PICTURE_WIDTH=800 PICTURE_OUT=doc/images/vpu_lane_routed.png $(OPENROAD) flow/lib/picture.tcl

# The placed lane's spare cells for the integration notes
lane-spares-picture: private export BLOCK := vpu_lane
lane-spares-picture: private export BLOCK_DIR := $(LANE)
lane-spares-picture: private export QT_QPA_PLATFORM := offscreen
lane-spares-picture: lane-place
	PICTURE_DB=placed.odb PICTURE_OUT=doc/images/vpu_lane_spares.png openroad -gui -no_init -threads $(NUM_THREADS) -exit flow/lib/spares_picture.tcl

# The placed top's spare cells for the integration notes
top-spares-picture: private export BLOCK := vpu_top
top-spares-picture: private export BLOCK_DIR := $(TOP)
top-spares-picture: private export QT_QPA_PLATFORM := offscreen
top-spares-picture: top-place
	PICTURE_DB=placed.odb PICTURE_OUT=doc/images/vpu_top_spares.png openroad -gui -no_init -threads $(NUM_THREADS) -exit flow/lib/spares_picture.tcl

# The routed top's picture for the documents
top-picture: private export BLOCK := vpu_top
top-picture: private export BLOCK_DIR := $(TOP)
top-picture: private export QT_QPA_PLATFORM := offscreen
top-picture: top-eco
	PICTURE_DB=eco.odb PICTURE_OUT=doc/images/vpu_top_routed.png $(OPENROAD) flow/lib/picture.tcl

# The assembled top from its merged GDS, the lanes' layout included
top-gds-picture: top-gds
	klayout -b -r flow/lib/gds_picture.py -rd gds=$(TOP)/eco.gds -rd out=doc/images/vpu_top_assembled.png -rd width=1600

lane-checks: private export BLOCK := vpu_lane
lane-checks: private export BLOCK_DIR := $(LANE)
lane-checks: lane-place
	MODE=func  $(OPENROAD) flow/lib/checks.tcl
	MODE=shift $(OPENROAD) flow/lib/checks.tcl

lane-abstract: private export BLOCK := vpu_lane
lane-abstract: private export BLOCK_DIR := $(LANE)
lane-abstract: lane-clock
	@$(STAGE) $(LANE) abstract "$(LANE)/clock.stamp $(OPEN_FLOW) flow/lib/abstract.tcl flow/lib/model.tcl flow/vpu_lane/func.sdc" \
	  sh -c 'for corner in SS TT FF; do CORNER=$$corner VIEW_DB=clock.odb VIEW_DIR=$(LANE) $(OPENROAD) flow/lib/abstract.tcl || exit 1; done'

# ----------------------------------------------------------------------------
# vpu_top
# ----------------------------------------------------------------------------

top-synth: private export BLOCK := vpu_top
top-synth: private export BLOCK_DIR := $(TOP)
top-synth:
	@$(STAGE) $(TOP) synth "$(COMMON_RTL) $(TOP_RTL) rtl/lane/vpu_lane.sv $(SENSOR_VIEWS) $(SYNTH_FLOW) flow/vpu_top/setup.tcl" \
	  $(YOSYS) flow/lib/synth.tcl
	@grep -E " cells$$|Chip area" $(TOP)/synth_stat.rpt

top-scan: private export BLOCK := vpu_top
top-scan: private export BLOCK_DIR := $(TOP)
top-scan: top-synth lane-views
	@$(STAGE) $(TOP) scan "$(TOP)/synth.stamp $(LANE)/views.stamp $(SCAN_FLOW) flow/vpu_top/setup.tcl" \
	  $(OPENROAD) flow/lib/scan.tcl

top-floorplan: private export BLOCK := vpu_top
top-floorplan: private export BLOCK_DIR := $(TOP)
top-floorplan: top-scan
	@$(STAGE) $(TOP) floorplan "$(TOP)/scan.stamp $(OPEN_FLOW) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/vpu_top/setup.tcl flow/vpu_top/floorplan.tcl flow/vpu_top/pdn.tcl" \
	  $(OPENROAD) flow/lib/floorplan.tcl

top-place: private export BLOCK := vpu_top
top-place: private export BLOCK_DIR := $(TOP)
top-place: top-floorplan
	@$(STAGE) $(TOP) place "$(TOP)/floorplan.stamp $(PLACE_FLOW) flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/place.tcl

top-report: private export BLOCK := vpu_top
top-report: private export BLOCK_DIR := $(TOP)
top-report: private export QT_QPA_PLATFORM := offscreen
top-report: top-place
	@MODE=func  $(STAGE) $(TOP) report_func  "$(TOP)/place.stamp $(REPORT_FLOW) flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@MODE=shift $(STAGE) $(TOP) report_shift "$(TOP)/place.stamp $(REPORT_FLOW) flow/vpu_top/shift.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@grep -hE "^worst slack|^tns|^Cells|^Macros|^SLVT|^Cell area|^Utilization" $(TOP)/report_func.log $(TOP)/report_shift.log

# Workload power of the top, with the lanes as their TT views
TOP_POWER_DB := $(or $(POWER_DB),$(notdir $(lastword $(TOP)/clock.odb $(wildcard $(TOP)/route.odb $(TOP)/final.odb $(TOP)/eco.odb))))
TOP_POWER    := $(TOP)/power_$(basename $(TOP_POWER_DB))

top-power: private export BLOCK := vpu_top
top-power: private export BLOCK_DIR := $(TOP)
top-power: private export POWER_DB := $(TOP_POWER_DB)
top-power: private export POWER_SCOPE := vpu_tb/dut
top-power: private export POWER_ACTIVITY := $(ACTIVITY)/top.saif
top-power: top-$(call power_stage,$(TOP_POWER_DB))
	@$(ACTIVITY_STAGE)
	@$(STAGE) $(TOP) $(notdir $(TOP_POWER)) "$(TOP)/$(call power_stage,$(TOP_POWER_DB)).stamp $(LANE)/views.stamp $(ACTIVITY)/activity.stamp $(OPEN_FLOW) flow/lib/power.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/power.tcl
	@grep -hE "^Parasitics|^Annotated|^Total" $(TOP_POWER).log
	@scripts/power_classes $(TOP_POWER)/instances.tsv $(TOP_POWER)/netlist.v

top-clock: private export BLOCK := vpu_top
top-clock: private export BLOCK_DIR := $(TOP)
top-clock: top-place
	@$(STAGE) $(TOP) clock "$(TOP)/place.stamp $(CLOCK_FLOW) flow/vpu_top/setup.tcl flow/vpu_top/clock.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/vpu_top/clock.tcl
	@grep -hE "^worst slack|^tns|^SLVT|^Mean register|^Hung| on .*driver arrival" $(TOP)/clock.log

top-route: private export BLOCK := vpu_top
top-route: private export BLOCK_DIR := $(TOP)
top-route: top-clock
	@$(STAGE) $(TOP) route "$(TOP)/clock.stamp $(CLOCK_FLOW) flow/lib/route.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/route.tcl
	@grep -hE "^worst slack|^tns|^Total |^SLVT" $(TOP)/route.log

top-detail: private export BLOCK := vpu_top
top-detail: private export BLOCK_DIR := $(TOP)
top-detail: top-route
	@$(STAGE) $(TOP) detail "$(TOP)/route.stamp $(OPEN_FLOW) flow/lib/detail.tcl flow/vpu_top/setup.tcl" \
	  $(OPENROAD) flow/lib/detail.tcl
	@grep -hE "Number of violations|ANT-0002|DPL-0001" $(TOP)/detail.log | tail -n 3

top-fix: private export BLOCK := vpu_top
top-fix: private export BLOCK_DIR := $(TOP)
top-fix: top-detail
	@$(STAGE) $(TOP) fix "$(TOP)/detail.stamp $(OPEN_FLOW) flow/lib/route_fix.tcl flow/lib/drc_fix.tcl flow/vpu_top/setup.tcl" \
	  $(OPENROAD) flow/lib/route_fix.tcl
	@grep -hE "Route fix" $(TOP)/fix.log | tail -n 3

# The ECO first extracts the detailed route and times it flat with the
# lanes' netlists in each mode at SS and FF; eco.tcl repairs hold to those
# figures. Flat timing fails on the detailed route by design, so only its
# hold lists are required. eco_vt.tcl then meets the setup that the ECO's
# route leaves short by swapping cells to SLVT, with no wire changed.
top-eco: private export BLOCK := vpu_top
top-eco: private export BLOCK_DIR := $(TOP)
top-eco: top-fix lane-netlist lane-views
	@$(STAGE) $(TOP) eco "$(TOP)/fix.stamp $(LANE)/netlist.stamp $(LANE)/views.stamp $(OPEN_FLOW) flow/lib/clock.tcl flow/lib/extract.tcl flow/lib/netlist.tcl flow/lib/eco.tcl flow/lib/eco_vt.tcl flow/lib/drc_fix.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc flow/vpu_top/shift.sdc scripts/flat_timing.tcl scripts/merge_boundary_spef" \
	  sh -c '$(OPENROAD) flow/lib/extract.tcl && \
	    NETLIST_DB=final.odb NETLIST_OUT=$(TOP)/detail.v $(OPENROAD) flow/lib/netlist.tcl && \
	    rm -rf $(TOP)/flat_detail && mkdir -p $(TOP)/flat_detail && \
	    for run in func_SS func_FF shift_SS shift_FF; do \
	      MODE=$${run%_*} CORNER=$${run#*_} TOP_NETLIST=$(TOP)/detail.v TOP_SPEF=$(TOP)/final.spef \
	      LANE_NETLIST=$(LANE)/final.v LANE_SPEF=$(LANE)/views/vpu_lane_$${run#*_}.spef \
	      LANE_INSERTION=$(LANE)/views/vpu_lane_insertion.txt OUT=$(TOP)/flat_detail/$$run \
	      HOLD_LIST=$(TOP)/flat_detail/hold_$$run.txt \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(TOP)/flat_detail/$$run.log 2>&1 & \
	    done; wait; \
	    grep -h "worst hold" $(TOP)/flat_detail/*.log; \
	    $(OPENROAD) flow/lib/eco.tcl && \
	    $(OPENROAD) flow/lib/eco_vt.tcl'
	@grep -hE "Number of violations|RSZ-0032|worst slack|VT swaps" $(TOP)/eco.log | tail -n 9

# The top's GDS and netlist come from the hold ECO's database. The lanes'
# layout comes from their own GDS, and the sensor is a black box with no
# layout.
top-gds: private export STREAM_LEFS := $(LANE)/views/vpu_lane.lef views/sensor/droop_thermal_sensor.lef
top-gds: private export STREAM_GDS := $(LANE)/final.gds
top-gds: private export STREAM_EMPTY := droop_thermal_sensor
top-gds: top-eco lane-gds
	@$(STAGE) $(TOP) gds "$(TOP)/eco.stamp $(LANE)/gds.stamp flow/lib/stream.sh" \
	  sh flow/lib/stream.sh $(TOP) vpu_top eco

top-netlist: private export BLOCK := vpu_top
top-netlist: private export BLOCK_DIR := $(TOP)
top-netlist: private export NETLIST_DB := eco.odb
top-netlist: top-eco
	@$(STAGE) $(TOP) netlist "$(TOP)/eco.stamp $(OPEN_FLOW) flow/lib/netlist.tcl" \
	  $(OPENROAD) flow/lib/netlist.tcl

top-final: top-gds top-netlist

top-checks: private export BLOCK := vpu_top
top-checks: private export BLOCK_DIR := $(TOP)
top-checks: top-place
	MODE=func  $(OPENROAD) flow/lib/checks.tcl
	MODE=shift $(OPENROAD) flow/lib/checks.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS      := $(BUILD)/views
LANE_VIEWS := $(VIEWS)/vpu_lane
TOP_VIEWS  := $(VIEWS)/vpu_top

# The lane's views come from its views, netlist and GDS stages. The kit's
# extraction rules hold one process corner, so the three SPEF files of the
# lane's views stage differ only in their date line, and one is handed over.
lane-handoff: lane-views lane-netlist lane-gds
	@mkdir -p $(LANE_VIEWS)
	cp $(LANE)/final.gds $(LANE_VIEWS)/vpu_lane.gds
	cp $(LANE)/final.v $(LANE_VIEWS)/vpu_lane.v
	cp $(LANE)/views/vpu_lane.lef $(LANE)/views/vpu_lane_SS.lib $(LANE)/views/vpu_lane_TT.lib \
	  $(LANE)/views/vpu_lane_FF.lib $(LANE)/views/vpu_lane_*_early.lib $(LANE)/views/vpu_lane_*_late.lib \
	  $(LANE)/views/vpu_lane_func.sdc $(LANE)/views/vpu_lane_shift.sdc $(LANE_VIEWS)
	cp $(LANE)/views/vpu_lane_SS.spef $(LANE_VIEWS)/vpu_lane.spef

# The top's LEF, Liberty, SPEF and SDC are written from its ECO's database,
# one corner per session. Its GDS already holds the lanes' layout. The SRAMs
# have no layout in the kit and the sensor has none from its team, so the
# GDS files hold them as empty cells.
top-handoff: private export BLOCK := vpu_top
top-handoff: private export BLOCK_DIR := $(TOP)
top-handoff: top-final lane-views
	@$(STAGE) $(TOP) views "$(TOP)/eco.stamp $(LANE)/views.stamp $(SENSOR_VIEWS) $(OPEN_FLOW) flow/lib/views.tcl flow/lib/model.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc flow/vpu_top/shift.sdc" \
	  sh -c 'for corner in SS TT FF; do CORNER=$$corner MODE=func VIEW_DB=eco.odb VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/lib/views.tcl || exit 1; done; \
	    CORNER=SS MODE=shift VIEW_DB=eco.odb VIEW_DIR=$(TOP_VIEWS) $(OPENROAD) flow/lib/views.tcl'
	cp $(TOP)/eco.gds $(TOP_VIEWS)/vpu_top.gds
	cp $(TOP)/final.v $(TOP_VIEWS)/vpu_top.v

# The sensor's views are handed over as the top used them: its abstract,
# Liberty at SS, TT and FF, and its behavioural model.
SENSOR_HANDOFF := $(VIEWS)/droop_thermal_sensor
sensor-handoff:
	@mkdir -p $(SENSOR_HANDOFF)
	cp views/sensor/droop_thermal_sensor.lef views/sensor/droop_thermal_sensor_SS.lib \
	  views/sensor/droop_thermal_sensor_TT.lib views/sensor/droop_thermal_sensor_FF.lib \
	  views/sensor/droop_thermal_sensor_model.sv $(SENSOR_HANDOFF)

# The views are read back in a session for each level, mode and corner.
views: lane-handoff top-handoff sensor-handoff
	@status=0; \
	for level in vpu_lane vpu_top; do for mode in func shift; do for corner in SS TT FF; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) scripts/check_views.tcl || status=1; \
	done; done; done; \
	exit $$status

# Early and late Liberty views, safe for hold without a derate: each
# level's shortest and longest paths at each corner, one session a corner,
# each then checked against its routed database. The top's sessions read
# the lane's own early and late views.
HOLD_CORNERS := SS TT FF
HOLD_CHECKS  := $(BUILD)/checks/liberty_bounds

top-hold-%: top-handoff
	@mkdir -p $(TOP)/hold_views
	BLOCK=vpu_top CORNER=$* VIEW_DB=$(TOP)/eco.odb VIEW_SPEF=$(TOP)/eco.spef \
	  VIEW_SDC=flow/vpu_top/func.sdc VIEW_DIR=$(TOP_VIEWS) WORK_DIR=$(TOP)/hold_views \
	  VIEW_LIBS="$(LANE)/views/vpu_lane_$*_late.lib views/sensor/droop_thermal_sensor_$*.lib" \
	  VIEW_EARLY_LIBS="$(LANE)/views/vpu_lane_$*_early.lib" \
	  $(OPENROAD) flow/lib/hold_views.tcl > $(TOP)/hold_views/vpu_top_$*.log 2>&1
	@tail -n 1 $(TOP)/hold_views/vpu_top_$*.log

hold-check-%: top-hold-%
	@mkdir -p $(HOLD_CHECKS)
	@status=0; \
	BLOCK=vpu_lane CORNER=$* CHECK_DB=$(LANE)/final.odb CHECK_SPEF=$(LANE)/views/vpu_lane_$*.spef \
	  CHECK_SDC=flow/vpu_lane/func.sdc EARLY_LIB=$(LANE)/views/vpu_lane_$*_early.lib \
	  LATE_LIB=$(LANE)/views/vpu_lane_$*_late.lib OUT=$(HOLD_CHECKS)/vpu_lane_$* \
	  $(OPENROAD) scripts/check_liberty_bounds.tcl > $(HOLD_CHECKS)/vpu_lane_$*.log 2>&1 || status=1; \
	grep -E "^(early|late|FAIL|LIBERTY)" $(HOLD_CHECKS)/vpu_lane_$*.log | head -n 12; \
	BLOCK=vpu_top CORNER=$* CHECK_DB=$(TOP)/eco.odb CHECK_SPEF=$(TOP)/eco.spef \
	  CHECK_SDC=flow/vpu_top/func.sdc EARLY_LIB=$(TOP_VIEWS)/vpu_top_$*_early.lib \
	  LATE_LIB=$(TOP_VIEWS)/vpu_top_$*_late.lib OUT=$(HOLD_CHECKS)/vpu_top_$* \
	  VIEW_LIBS="$(LANE)/views/vpu_lane_$*_late.lib views/sensor/droop_thermal_sensor_$*.lib" \
	  VIEW_EARLY_LIBS="$(LANE)/views/vpu_lane_$*_early.lib" \
	  $(OPENROAD) scripts/check_liberty_bounds.tcl > $(HOLD_CHECKS)/vpu_top_$*.log 2>&1 || status=1; \
	grep -E "^(early|late|FAIL|LIBERTY)" $(HOLD_CHECKS)/vpu_top_$*.log | head -n 12; \
	exit $$status

hold-views: $(addprefix hold-check-,$(HOLD_CORNERS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CI builds no top, so the top's targets are checked where a top exists;
# sign-off sets TOP_REQUIRED, and a missing top database then fails.
TOP_REQUIRED ?= 0

check-floorplan:
	BUILD=$(BUILD) TOP_REQUIRED=$(TOP_REQUIRED) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: lane-checks
	@$(MAKE) --no-print-directory check-floorplan

# The top is judged on its synthesized netlist, because CI places only the
# lane.
early: early-lane early-top

early-lane: lane-place
	signoff run signoff/vpu_lane.toml --early $(LANE)/placed.odb --out $(BUILD)/signoff/early_lane -j $(NUM_THREADS)

early-top: top-synth
	signoff run signoff/vpu_top.toml --early $(TOP)/synth.v --out $(BUILD)/signoff/early_top -j $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the lane's whole run before the top's, then the
# hand-off views with their early and late Liberty, the top's sign-off and
# the project's own checks on the final netlists and parasitics. Every
# step runs, each part leaves its status, and the target fails if any step
# failed. The lane's sign-off runs beside the top's build, with
# SIGNOFF_JOBS jobs beside the build's NUM_THREADS threads; each stage's
# own thread count stays pinned, so the results do not depend on it.
SIGNOFF_STATUS := $(BUILD)/signoff/status
SIGNOFF_JOBS   ?= 6

# A level passes only with the verdict PASS: OPEN exits 0 with pending rows.
VERDICT_PASS := python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; print(sys.argv[1], verdict); sys.exit(verdict != "PASS")'

signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*
	-@$(MAKE) --no-print-directory -j 2 signoff-base
	@status=0; \
	for part in lane base; do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null)" != 0 ]; then echo "signoff: $$part failed"; status=1; fi; \
	done; \
	exit $$status

# The lane is signed off once a sign-off run, since make signoff clears the
# status folder first; signoff-base made on its own reuses a lane sign-off
# that has left its status.
signoff-lane: lane-final
	@mkdir -p $(SIGNOFF_STATUS)
	@if [ -f $(SIGNOFF_STATUS)/lane ]; then \
	  echo "lane sign-off of this run already made, status $$(cat $(SIGNOFF_STATUS)/lane)"; \
	else \
	  status=0; \
	  signoff run signoff/vpu_lane.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	  $(VERDICT_PASS) $(BUILD)/signoff/vpu_lane/report.json || status=1; \
	  echo $$status > $(SIGNOFF_STATUS)/lane; \
	fi

signoff-base: signoff-lane top-final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory -j 3 hold-views || status=1; \
	signoff run signoff/vpu_top.toml --record -j $(NUM_THREADS) || status=1; \
	$(VERDICT_PASS) $(BUILD)/signoff/vpu_top/report.json || status=1; \
	$(MAKE) --no-print-directory check-floorplan TOP_REQUIRED=1 || status=1; \
	scripts/scan_shift_sim $(LANE)/final.v || status=1; \
	scripts/scan_shift_sim $(TOP)/final.v $(LANE)/final.v || status=1; \
	scripts/xprop_sim || status=1; \
	for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; \
	$(OPENROAD) scripts/check_targets.tcl || status=1; \
	$(OPENROAD) scripts/check_lane_loads.tcl || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/base

# The test command of every landing
ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

model:
	python3 model/test_vpu_fp.py
	python3 model/test_vpu_model.py
	python3 model/gen_cases.py

bench:
	bash tb/run.sh
