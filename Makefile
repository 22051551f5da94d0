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
PLACE_FLOW   := $(OPEN_FLOW) flow/lib/place.tcl flow/lib/stitch.tcl
CLOCK_FLOW   := $(OPEN_FLOW) flow/lib/clock.tcl
REPORT_FLOW  := $(OPEN_FLOW) flow/lib/report.tcl

.PHONY: lane-synth lane-scan lane-floorplan lane-place lane-report lane-clock lane-route lane-detail lane-gds lane-views lane-final
.PHONY: lane-abstract lane-checks lane-netlist top-netlist lane-picture top-picture top-gds-picture
.PHONY: top-synth top-scan top-floorplan top-place top-report top-clock top-route top-detail top-eco top-gds top-final top-checks
.PHONY: flow ci-flow check-floorplan early early-lane early-top early-top-eco1 ci model bench signoff signoff-lane signoff-base
.PHONY: lane-handoff top-handoff sensor-handoff views
.PHONY: eco1-src eco1-synth eco1-cones eco1 eco1-hold eco1-gds eco1-final eco1-picture eco1-views eco1-hold-views signoff-eco1

flow: lane-report lane-final top-report top-final

# ----------------------------------------------------------------------------
# vpu_lane
# ----------------------------------------------------------------------------

lane-synth: export BLOCK := vpu_lane
lane-synth: export BLOCK_DIR := $(LANE)
lane-synth:
	@$(STAGE) $(LANE) synth "$(COMMON_RTL) $(LANE_RTL) $(SYNTH_FLOW) flow/vpu_lane/setup.tcl" \
	  $(YOSYS) flow/lib/synth.tcl
	@grep -E " cells$$|Chip area" $(LANE)/synth_stat.rpt

lane-scan: export BLOCK := vpu_lane
lane-scan: export BLOCK_DIR := $(LANE)
lane-scan: lane-synth
	@$(STAGE) $(LANE) scan "$(LANE)/synth.stamp $(SCAN_FLOW) flow/vpu_lane/setup.tcl" \
	  $(OPENROAD) flow/lib/scan.tcl

lane-floorplan: export BLOCK := vpu_lane
lane-floorplan: export BLOCK_DIR := $(LANE)
lane-floorplan: lane-scan
	@$(STAGE) $(LANE) floorplan "$(LANE)/scan.stamp $(OPEN_FLOW) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/vpu_lane/setup.tcl flow/vpu_lane/floorplan.tcl flow/vpu_lane/pdn.tcl" \
	  $(OPENROAD) flow/lib/floorplan.tcl

lane-place: export BLOCK := vpu_lane
lane-place: export BLOCK_DIR := $(LANE)
lane-place: lane-floorplan
	@$(STAGE) $(LANE) place "$(LANE)/floorplan.stamp $(PLACE_FLOW) flow/vpu_lane/setup.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/place.tcl

lane-report: export BLOCK := vpu_lane
lane-report: export BLOCK_DIR := $(LANE)
lane-report: export QT_QPA_PLATFORM := offscreen
lane-report: lane-place
	@MODE=func  $(STAGE) $(LANE) report_func  "$(LANE)/place.stamp $(REPORT_FLOW) flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@MODE=shift $(STAGE) $(LANE) report_shift "$(LANE)/place.stamp $(REPORT_FLOW) flow/vpu_lane/shift.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@grep -hE "^worst slack|^tns|^Cells|^Macros|^SLVT|^Cell area|^Utilization" $(LANE)/report_func.log $(LANE)/report_shift.log

lane-clock: export BLOCK := vpu_lane
lane-clock: export BLOCK_DIR := $(LANE)
lane-clock: lane-place
	@$(STAGE) $(LANE) clock "$(LANE)/place.stamp $(CLOCK_FLOW) flow/vpu_lane/setup.tcl flow/vpu_lane/clock.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/vpu_lane/clock.tcl
	@grep -hE "^worst slack|^tns|^SLVT|^Mean register|^Hung" $(LANE)/clock.log

lane-route: export BLOCK := vpu_lane
lane-route: export BLOCK_DIR := $(LANE)
lane-route: lane-clock
	@$(STAGE) $(LANE) route "$(LANE)/clock.stamp $(CLOCK_FLOW) flow/lib/route.tcl flow/vpu_lane/setup.tcl flow/vpu_lane/func.sdc" \
	  $(OPENROAD) flow/lib/route.tcl
	@grep -hE "^worst slack|^tns|^Total |^SLVT" $(LANE)/route.log

lane-detail: export BLOCK := vpu_lane
lane-detail: export BLOCK_DIR := $(LANE)
lane-detail: lane-route
	@$(STAGE) $(LANE) detail "$(LANE)/route.stamp $(OPEN_FLOW) flow/lib/detail.tcl flow/vpu_lane/setup.tcl" \
	  $(OPENROAD) flow/lib/detail.tcl
	@grep -hE "Number of violations|ANT-0002|DPL-0001" $(LANE)/detail.log | tail -n 3

lane-gds: lane-detail
	@$(STAGE) $(LANE) gds "$(LANE)/detail.stamp flow/lib/stream.sh" \
	  sh flow/lib/stream.sh $(LANE) vpu_lane

lane-views: export BLOCK := vpu_lane
lane-views: export BLOCK_DIR := $(LANE)
lane-views: lane-detail
	@$(STAGE) $(LANE) views "$(LANE)/detail.stamp $(OPEN_FLOW) flow/lib/abstract.tcl flow/lib/model.tcl flow/vpu_lane/func.sdc flow/vpu_lane/shift.sdc" \
	  sh -c 'for corner in SS TT FF; do CORNER=$$corner VIEW_DB=final.odb VIEW_DIR=$(LANE)/views $(OPENROAD) flow/lib/abstract.tcl || exit 1; done'
	@cp flow/vpu_lane/func.sdc  $(LANE)/views/vpu_lane_func.sdc
	@cp flow/vpu_lane/shift.sdc $(LANE)/views/vpu_lane_shift.sdc

lane-netlist: export BLOCK := vpu_lane
lane-netlist: export BLOCK_DIR := $(LANE)
lane-netlist: lane-detail
	@$(STAGE) $(LANE) netlist "$(LANE)/detail.stamp $(OPEN_FLOW) flow/lib/netlist.tcl" \
	  $(OPENROAD) flow/lib/netlist.tcl

lane-final: lane-gds lane-views lane-netlist

# The routed lane's picture for the documents
lane-picture: export BLOCK := vpu_lane
lane-picture: export BLOCK_DIR := $(LANE)
lane-picture: export QT_QPA_PLATFORM := offscreen
lane-picture: lane-detail
	PICTURE_DB=final.odb PICTURE_WIDTH=800 PICTURE_OUT=doc/images/vpu_lane_routed.png $(OPENROAD) flow/lib/picture.tcl

# The routed top's picture for the documents
top-picture: export BLOCK := vpu_top
top-picture: export BLOCK_DIR := $(TOP)
top-picture: export QT_QPA_PLATFORM := offscreen
top-picture: top-eco
	PICTURE_DB=eco.odb PICTURE_OUT=doc/images/vpu_top_routed.png $(OPENROAD) flow/lib/picture.tcl

# The assembled top from its merged GDS, the lanes' layout included
top-gds-picture: top-gds
	klayout -b -r flow/lib/gds_picture.py -rd gds=$(TOP)/eco.gds -rd out=doc/images/vpu_top_assembled.png -rd width=1600

lane-checks: export BLOCK := vpu_lane
lane-checks: export BLOCK_DIR := $(LANE)
lane-checks: lane-place
	MODE=func  $(OPENROAD) flow/lib/checks.tcl
	MODE=shift $(OPENROAD) flow/lib/checks.tcl

lane-abstract: export BLOCK := vpu_lane
lane-abstract: export BLOCK_DIR := $(LANE)
lane-abstract: lane-clock
	@$(STAGE) $(LANE) abstract "$(LANE)/clock.stamp $(OPEN_FLOW) flow/lib/abstract.tcl flow/lib/model.tcl flow/vpu_lane/func.sdc" \
	  sh -c 'for corner in SS TT FF; do CORNER=$$corner VIEW_DB=clock.odb VIEW_DIR=$(LANE) $(OPENROAD) flow/lib/abstract.tcl || exit 1; done'

# ----------------------------------------------------------------------------
# vpu_top
# ----------------------------------------------------------------------------

top-synth: export BLOCK := vpu_top
top-synth: export BLOCK_DIR := $(TOP)
top-synth:
	@$(STAGE) $(TOP) synth "$(COMMON_RTL) $(TOP_RTL) rtl/lane/vpu_lane.sv $(SENSOR_VIEWS) $(SYNTH_FLOW) flow/vpu_top/setup.tcl" \
	  $(YOSYS) flow/lib/synth.tcl
	@grep -E " cells$$|Chip area" $(TOP)/synth_stat.rpt

top-scan: export BLOCK := vpu_top
top-scan: export BLOCK_DIR := $(TOP)
top-scan: top-synth lane-views
	@$(STAGE) $(TOP) scan "$(TOP)/synth.stamp $(LANE)/views.stamp $(SCAN_FLOW) flow/vpu_top/setup.tcl" \
	  $(OPENROAD) flow/lib/scan.tcl

top-floorplan: export BLOCK := vpu_top
top-floorplan: export BLOCK_DIR := $(TOP)
top-floorplan: top-scan
	@$(STAGE) $(TOP) floorplan "$(TOP)/scan.stamp $(OPEN_FLOW) flow/lib/floorplan.tcl flow/lib/tracks.tcl flow/vpu_top/setup.tcl flow/vpu_top/floorplan.tcl flow/vpu_top/pdn.tcl" \
	  $(OPENROAD) flow/lib/floorplan.tcl

top-place: export BLOCK := vpu_top
top-place: export BLOCK_DIR := $(TOP)
top-place: top-floorplan
	@$(STAGE) $(TOP) place "$(TOP)/floorplan.stamp $(PLACE_FLOW) flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/place.tcl

top-report: export BLOCK := vpu_top
top-report: export BLOCK_DIR := $(TOP)
top-report: export QT_QPA_PLATFORM := offscreen
top-report: top-place
	@MODE=func  $(STAGE) $(TOP) report_func  "$(TOP)/place.stamp $(REPORT_FLOW) flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@MODE=shift $(STAGE) $(TOP) report_shift "$(TOP)/place.stamp $(REPORT_FLOW) flow/vpu_top/shift.sdc" \
	  $(OPENROAD) flow/lib/report.tcl
	@grep -hE "^worst slack|^tns|^Cells|^Macros|^SLVT|^Cell area|^Utilization" $(TOP)/report_func.log $(TOP)/report_shift.log

top-clock: export BLOCK := vpu_top
top-clock: export BLOCK_DIR := $(TOP)
top-clock: top-place
	@$(STAGE) $(TOP) clock "$(TOP)/place.stamp $(CLOCK_FLOW) flow/vpu_top/setup.tcl flow/vpu_top/clock.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/vpu_top/clock.tcl
	@grep -hE "^worst slack|^tns|^SLVT|^Mean register|^Hung| on .*driver arrival" $(TOP)/clock.log

top-route: export BLOCK := vpu_top
top-route: export BLOCK_DIR := $(TOP)
top-route: top-clock
	@$(STAGE) $(TOP) route "$(TOP)/clock.stamp $(CLOCK_FLOW) flow/lib/route.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) flow/lib/route.tcl
	@grep -hE "^worst slack|^tns|^Total |^SLVT" $(TOP)/route.log

top-detail: export BLOCK := vpu_top
top-detail: export BLOCK_DIR := $(TOP)
top-detail: top-route
	@$(STAGE) $(TOP) detail "$(TOP)/route.stamp $(OPEN_FLOW) flow/lib/detail.tcl flow/vpu_top/setup.tcl" \
	  $(OPENROAD) flow/lib/detail.tcl
	@grep -hE "Number of violations|ANT-0002|DPL-0001" $(TOP)/detail.log | tail -n 3

# The ECO first extracts the detailed route and times it flat with the
# lanes' netlists in each mode at SS and FF; eco.tcl repairs hold to those
# figures. Flat timing fails on the detailed route by design, so only its
# hold lists are required.
top-eco: export BLOCK := vpu_top
top-eco: export BLOCK_DIR := $(TOP)
top-eco: top-detail lane-netlist lane-views
	@$(STAGE) $(TOP) eco "$(TOP)/detail.stamp $(LANE)/netlist.stamp $(LANE)/views.stamp $(OPEN_FLOW) flow/lib/clock.tcl flow/lib/extract.tcl flow/lib/netlist.tcl flow/lib/eco.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc flow/vpu_top/shift.sdc scripts/flat_timing.tcl scripts/merge_boundary_spef" \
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
	    $(OPENROAD) flow/lib/eco.tcl'
	@grep -hE "Number of violations|RSZ-0032|worst slack" $(TOP)/eco.log | tail -n 6

# The top's GDS and netlist come from the hold ECO's database. The lanes'
# layout comes from their own GDS, and the sensor is a black box with no
# layout.
top-gds: export STREAM_LEFS := $(LANE)/views/vpu_lane.lef views/sensor/droop_thermal_sensor.lef
top-gds: export STREAM_GDS := $(LANE)/final.gds
top-gds: export STREAM_EMPTY := droop_thermal_sensor
top-gds: top-eco lane-gds
	@$(STAGE) $(TOP) gds "$(TOP)/eco.stamp $(LANE)/gds.stamp flow/lib/stream.sh" \
	  sh flow/lib/stream.sh $(TOP) vpu_top eco

top-netlist: export BLOCK := vpu_top
top-netlist: export BLOCK_DIR := $(TOP)
top-netlist: export NETLIST_DB := eco.odb
top-netlist: top-eco
	@$(STAGE) $(TOP) netlist "$(TOP)/eco.stamp $(OPEN_FLOW) flow/lib/netlist.tcl" \
	  $(OPENROAD) flow/lib/netlist.tcl

top-final: top-gds top-netlist

top-checks: export BLOCK := vpu_top
top-checks: export BLOCK_DIR := $(TOP)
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
	  $(LANE)/views/vpu_lane_FF.lib $(LANE)/views/vpu_lane_func.sdc $(LANE)/views/vpu_lane_shift.sdc $(LANE_VIEWS)
	cp $(LANE)/views/vpu_lane_SS.spef $(LANE_VIEWS)/vpu_lane.spef

# The top's LEF, Liberty, SPEF and SDC are written from its ECO's database,
# one corner per session. Its GDS already holds the lanes' layout. The SRAMs
# have no layout in the kit and the sensor has none from its team, so the
# GDS files hold them as empty cells.
top-handoff: export BLOCK := vpu_top
top-handoff: export BLOCK_DIR := $(TOP)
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

# ----------------------------------------------------------------------------
# ECO 1: droop-stop hold time
# ----------------------------------------------------------------------------

# The frozen design's RTL, testbench and model stay as they are. ECO 1's
# changes are the patches in eco/, applied to a copy, and its layout is
# edited from the released top's final database.
ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
VIEWS_ECO1   := $(BUILD)/views_eco1

eco1-src:
	@$(STAGE) $(ECO1) src "$(ECO1_PATCHES) $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) $(sort $(wildcard tb/*)) design.json eco/design.py" \
	  sh -c 'rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb model design.json $(ECO1_SRC)/ && \
	    ln -s $(CURDIR)/flow $(CURDIR)/views $(CURDIR)/tests $(CURDIR)/scripts $(ECO1_SRC)/ && \
	    for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	    python3 eco/design.py $(ECO1_SRC) > $(ECO1)/design.json'

# The patched RTL is synthesized as the frozen RTL was, from inside the copy.
# The stage depends on the RTL and its patch alone, so that a change of the
# testbench patch leaves the layout stages standing.
eco1-synth: eco1-src
	@$(STAGE) $(ECO1) synth "$(COMMON_RTL) $(LANE_RTL) $(TOP_RTL) eco/rtl.patch $(SENSOR_VIEWS) $(SYNTH_FLOW) flow/vpu_top/setup.tcl" \
	  sh -c 'mkdir -p $(ECO1)/vpu_top && ln -sfn $(abspath $(LANE)) $(ECO1)/vpu_lane && \
	    cd $(ECO1_SRC) && BLOCK=vpu_top BLOCK_DIR=$(abspath $(ECO1))/vpu_top $(YOSYS) flow/lib/synth.tcl'
	@grep -E " cells$$|Chip area" $(ECO1)/vpu_top/synth_stat.rpt

eco1-cones: eco1-synth top-synth
	@$(STAGE) $(ECO1) cones "$(ECO1)/synth.stamp $(TOP)/synth.stamp scripts/eco_cones" \
	  sh -c 'python3 scripts/eco_cones $(TOP)/synth.v $(ECO1)/vpu_top/synth.v --tcl $(ECO1)/cones.tcl \
	    --liberty $(ECO1)/vpu_top/lib/*'
	@grep -h "changed endpoints" $(ECO1)/cones.log

eco1: export BLOCK := vpu_top
eco1: export BLOCK_DIR := $(TOP)
eco1: export ECO_DIR := $(ECO1)
eco1: top-eco eco1-cones
	@$(STAGE) $(ECO1) eco1 "$(TOP)/eco.stamp $(ECO1)/cones.stamp $(OPEN_FLOW) flow/lib/clock.tcl eco/eco1.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) eco/eco1.tcl
	@grep -hE "ECO 1 figures|Number of violations|^worst slack" $(ECO1)/eco1.log | tail -n 6

# A second round repairs hold on the routed and extracted layout, since the
# first one works on estimated wires; its database is ECO 1's final one.
eco1-hold: export BLOCK := vpu_top
eco1-hold: export BLOCK_DIR := $(TOP)
eco1-hold: export ECO_DIR := $(ECO1)
eco1-hold: eco1
	@$(STAGE) $(ECO1) hold "$(ECO1)/eco1.stamp $(OPEN_FLOW) flow/lib/clock.tcl eco/eco1_hold.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc" \
	  $(OPENROAD) eco/eco1_hold.tcl
	@grep -hE "hold round|Number of violations|^worst slack" $(ECO1)/hold.log | tail -n 6

eco1-gds: export STREAM_LEFS := $(LANE)/views/vpu_lane.lef views/sensor/droop_thermal_sensor.lef
eco1-gds: export STREAM_GDS := $(LANE)/final.gds
eco1-gds: export STREAM_EMPTY := droop_thermal_sensor
eco1-gds: eco1-hold lane-gds
	@$(STAGE) $(ECO1) gds "$(ECO1)/hold.stamp $(LANE)/gds.stamp flow/lib/stream.sh" \
	  sh flow/lib/stream.sh $(ECO1) vpu_top eco1_final

eco1-final: eco1-gds

eco1-picture: export BLOCK := vpu_top
eco1-picture: export BLOCK_DIR := $(TOP)
eco1-picture: export ECO_DIR := $(ECO1)
eco1-picture: export QT_QPA_PLATFORM := offscreen
# The highlight of the new cells needs the GUI's session, drawn offscreen.
eco1-picture: eco1-hold
	openroad -gui -no_init -threads $(NUM_THREADS) -exit eco/picture.tcl

# Release 1.1's hand-off views: the lane's as in release 1.0 and the
# changed top's, each read back in a session for each mode and corner.
eco1-views: export BLOCK := vpu_top
eco1-views: export BLOCK_DIR := $(TOP)
eco1-views: eco1-final lane-handoff sensor-handoff
	@$(STAGE) $(ECO1) views "$(ECO1)/hold.stamp $(ECO1)/gds.stamp $(LANE)/views.stamp $(SENSOR_VIEWS) $(OPEN_FLOW) flow/lib/views.tcl flow/lib/model.tcl flow/vpu_top/setup.tcl flow/vpu_top/func.sdc flow/vpu_top/shift.sdc" \
	  sh -c 'rm -rf $(VIEWS_ECO1) && mkdir -p $(VIEWS_ECO1) && \
	    cp -r $(LANE_VIEWS) $(SENSOR_HANDOFF) $(VIEWS_ECO1)/ && \
	    for corner in SS TT FF; do CORNER=$$corner MODE=func VIEW_DB=../eco1/eco1_final.odb VIEW_DIR=$(VIEWS_ECO1)/vpu_top $(OPENROAD) flow/lib/views.tcl || exit 1; done; \
	    CORNER=SS MODE=shift VIEW_DB=../eco1/eco1_final.odb VIEW_DIR=$(VIEWS_ECO1)/vpu_top $(OPENROAD) flow/lib/views.tcl && \
	    cp $(ECO1)/eco1_final.gds $(VIEWS_ECO1)/vpu_top/vpu_top.gds && cp $(ECO1)/eco1_final.v $(VIEWS_ECO1)/vpu_top/vpu_top.v'
	@status=0; \
	for level in vpu_lane vpu_top; do for mode in func shift; do for corner in SS TT FF; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS_ECO1) $(OPENROAD) scripts/check_views.tcl || status=1; \
	done; done; done; \
	exit $$status

# Early and late Liberty views of release 1.1, safe for hold without a
# derate: each level's shortest and longest paths at each corner, one
# session a corner, each then checked against its routed database. The
# top's sessions read the lane's own early and late views.
HOLD_CORNERS := SS TT FF
HOLD_CHECKS  := $(BUILD)/checks/liberty_bounds_eco1

eco1-lane-hold-%: eco1-final lane-final
	@mkdir -p $(ECO1)/hold_views
	BLOCK=vpu_lane CORNER=$* VIEW_DB=$(LANE)/final.odb VIEW_SPEF=$(LANE)/views/vpu_lane_$*.spef \
	  VIEW_SDC=flow/vpu_lane/func.sdc VIEW_DIR=$(VIEWS_ECO1)/vpu_lane WORK_DIR=$(ECO1)/hold_views/vpu_lane \
	  $(OPENROAD) flow/lib/hold_views.tcl > $(ECO1)/hold_views/vpu_lane_$*.log 2>&1
	@tail -n 1 $(ECO1)/hold_views/vpu_lane_$*.log

eco1-top-hold-%: eco1-lane-hold-%
	BLOCK=vpu_top CORNER=$* VIEW_DB=$(ECO1)/eco1_final.odb VIEW_SPEF=$(ECO1)/eco1_final.spef \
	  VIEW_SDC=flow/vpu_top/func.sdc VIEW_DIR=$(VIEWS_ECO1)/vpu_top WORK_DIR=$(ECO1)/hold_views/vpu_top \
	  VIEW_LIBS="$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_late.lib views/sensor/droop_thermal_sensor_$*.lib" \
	  VIEW_EARLY_LIBS="$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_early.lib" \
	  $(OPENROAD) flow/lib/hold_views.tcl > $(ECO1)/hold_views/vpu_top_$*.log 2>&1
	@tail -n 1 $(ECO1)/hold_views/vpu_top_$*.log

eco1-hold-check-%: eco1-top-hold-%
	@mkdir -p $(HOLD_CHECKS)
	@status=0; \
	BLOCK=vpu_lane CORNER=$* CHECK_DB=$(LANE)/final.odb CHECK_SPEF=$(LANE)/views/vpu_lane_$*.spef \
	  CHECK_SDC=flow/vpu_lane/func.sdc EARLY_LIB=$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_early.lib \
	  LATE_LIB=$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_late.lib OUT=$(HOLD_CHECKS)/vpu_lane_$* \
	  $(OPENROAD) scripts/check_liberty_bounds.tcl > $(HOLD_CHECKS)/vpu_lane_$*.log 2>&1 || status=1; \
	grep -E "^(early|late|FAIL|LIBERTY)" $(HOLD_CHECKS)/vpu_lane_$*.log | head -n 12; \
	BLOCK=vpu_top CORNER=$* CHECK_DB=$(ECO1)/eco1_final.odb CHECK_SPEF=$(ECO1)/eco1_final.spef \
	  CHECK_SDC=flow/vpu_top/func.sdc EARLY_LIB=$(VIEWS_ECO1)/vpu_top/vpu_top_$*_early.lib \
	  LATE_LIB=$(VIEWS_ECO1)/vpu_top/vpu_top_$*_late.lib OUT=$(HOLD_CHECKS)/vpu_top_$* \
	  VIEW_LIBS="$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_late.lib views/sensor/droop_thermal_sensor_$*.lib" \
	  VIEW_EARLY_LIBS="$(VIEWS_ECO1)/vpu_lane/vpu_lane_$*_early.lib" \
	  $(OPENROAD) scripts/check_liberty_bounds.tcl > $(HOLD_CHECKS)/vpu_top_$*.log 2>&1 || status=1; \
	grep -E "^(early|late|FAIL|LIBERTY)" $(HOLD_CHECKS)/vpu_top_$*.log | head -n 12; \
	exit $$status

eco1-hold-views: $(addprefix eco1-hold-check-,$(HOLD_CORNERS))

# ECO 1's sign-off and the project's own checks on the changed top. The
# views, the scan shift and the four-state simulation run beside the
# sign-off run, each with its log in the checks folder; flat timing and the
# targets follow it, since they read its parasitics and IR drop, and flat
# timing also reads the lane's sign-off parasitics.
ECO1_CHECKS := $(BUILD)/checks/eco1

signoff-eco1: signoff-lane eco1-final
	@mkdir -p $(SIGNOFF_STATUS) $(ECO1_CHECKS)
	@status=0; flat=""; \
	( $(MAKE) --no-print-directory eco1-views && $(MAKE) --no-print-directory -j 3 eco1-hold-views ) \
	  > $(ECO1_CHECKS)/views.log 2>&1 & views=$$!; \
	scripts/scan_shift_sim $(ECO1)/eco1_final.v $(LANE)/final.v --out $(BUILD)/checks/scan_shift/vpu_top_eco1 \
	  > $(ECO1_CHECKS)/scan_shift.log 2>&1 & scan=$$!; \
	scripts/xprop_sim $(ECO1_SRC)/rtl $(BUILD)/checks/xprop_eco1 > $(ECO1_CHECKS)/xprop.log 2>&1 & xprop=$$!; \
	$(RECORD_LOCK) signoff run signoff/vpu_top_eco1.toml --record -j $(NUM_THREADS) || status=1; \
	for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode TOP_NETLIST=$(ECO1)/eco1_final.v \
	  TOP_SPEF=$(BUILD)/signoff/vpu_top_eco1/parasitics/$$corner.spef \
	  OUT=$(BUILD)/checks/flat_timing_eco1/$$mode/$$corner \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(ECO1_CHECKS)/flat_$${mode}_$$corner.log 2>&1 & \
	  flat="$$flat $$!"; \
	done; done; \
	TOP_DB=$(ECO1)/eco1_final.odb IR_DIR=$(BUILD)/signoff/vpu_top_eco1/ir $(OPENROAD) scripts/check_targets.tcl || status=1; \
	for job in $$flat $$views $$scan $$xprop; do wait $$job || status=1; done; \
	for log in $(ECO1_CHECKS)/views.log $(ECO1_CHECKS)/scan_shift.log $(ECO1_CHECKS)/xprop.log; do tail -n 15 $$log; done; \
	for mode in func shift; do for corner in SS FF; do \
	  tail -n 8 $(ECO1_CHECKS)/flat_$${mode}_$$corner.log; \
	  grep -q "^FLAT TIMING PASS" $(ECO1_CHECKS)/flat_$${mode}_$$corner.log || status=1; \
	done; done; \
	echo $$status > $(SIGNOFF_STATUS)/eco1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan:
	BUILD=$(BUILD) $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: lane-checks
	@$(MAKE) --no-print-directory check-floorplan

# The top is judged on its synthesized netlist, because CI places only the
# lane.
early: early-lane early-top

early-lane: lane-place
	signoff run signoff/vpu_lane.toml --early $(LANE)/placed.odb --out $(BUILD)/signoff/early_lane -j $(NUM_THREADS)

early-top: top-synth
	signoff run signoff/vpu_top.toml --early $(TOP)/synth.v --out $(BUILD)/signoff/early_top -j $(NUM_THREADS)

early-top-eco1: eco1-synth
	signoff run signoff/vpu_top_eco1.toml --early $(ECO1)/vpu_top/synth.v --out $(BUILD)/signoff/early_top_eco1 -j $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS, the lane's whole run before the top's, then the
# project's own checks on the final netlists and parasitics, and the
# hand-off views: release 1.0's, and beside them ECO 1 and its checks on
# the changed top. Every step runs, each part leaves its status, and the
# target fails if any step failed. Sign-off runs that record their figures
# take turns on one lock, since each rewrites runs/signoff.csv.
SIGNOFF_STATUS := $(BUILD)/signoff/status
RECORD_LOCK    := flock $(BUILD)/signoff/record.lock

signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*
	-@$(MAKE) --no-print-directory -j 2 signoff-base signoff-eco1
	@status=0; \
	for part in lane base eco1; do \
	  if [ "$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null)" != 0 ]; then echo "signoff: $$part failed"; status=1; fi; \
	done; \
	exit $$status

# The lane is signed off once a sign-off run, since make signoff clears the
# status folder first; signoff-base and signoff-eco1 made on their own
# reuse a lane sign-off that has left its status.
signoff-lane: lane-final
	@mkdir -p $(SIGNOFF_STATUS)
	@if [ -f $(SIGNOFF_STATUS)/lane ]; then \
	  echo "lane sign-off of this run already made, status $$(cat $(SIGNOFF_STATUS)/lane)"; \
	else \
	  status=0; \
	  $(RECORD_LOCK) signoff run signoff/vpu_lane.toml --record -j $(NUM_THREADS) || status=1; \
	  echo $$status > $(SIGNOFF_STATUS)/lane; \
	fi

signoff-base: signoff-lane top-final
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(RECORD_LOCK) signoff run signoff/vpu_top.toml --record -j $(NUM_THREADS) || status=1; \
	scripts/scan_shift_sim $(LANE)/final.v || status=1; \
	scripts/scan_shift_sim $(TOP)/final.v $(LANE)/final.v || status=1; \
	scripts/xprop_sim || status=1; \
	for mode in func shift; do for corner in SS FF; do \
	  CORNER=$$corner MODE=$$mode sta -no_init -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; \
	$(OPENROAD) scripts/check_targets.tcl || status=1; \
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
