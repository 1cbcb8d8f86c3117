# Eauze-DAS build

# Each stage writes under build/flow/STAGE and runs again only when the content of its inputs or
# its settings changes, not their dates, because the checkout is laid anew while build/ is kept.

NUM_CORES ?= 4
LANES ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build/flow
STAGE = $(PYTHON) scripts/stage_stamp.py
environment = $(foreach name,$(1),'$(name)=$($(name))')
settings = $(foreach name,$(1),--setting '$(name)=$($(name))')

DESIGN := eauze_das
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_COMMON := flow/eauze_das_common.sdc
SDC_FUNC := flow/eauze_das_func.sdc
SDC_SHIFT := flow/eauze_das_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) /opt/signoff/sdc.tcl

.PHONY: all lib synth floorplan place cts route eco hold final views signoff scan-sim reset-sim cdc-sim operand-hold \
  test ci clean eco1-source eco1-synth eco1-cone eco1 eco1-final eco1-picture eco1-views eco1-signoff

all: place

# kit libraries, unzipped under build/, and a run-time copy of the technology LEF with the
# short-edge spacing rules (scripts/tech_lef.py)
LIB_DIR := $(BUILD)/lib
CORNERS := SS TT FF
FLAVOURS := LVT RVT SLVT
kit_liberty = $(foreach flavour,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib)
build_liberty = $(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir $(call kit_liberty,$(1),$(2)))))
KIT_LIBERTY := $(foreach corner,$(CORNERS),$(call kit_liberty,$(corner),$(FLAVOURS))) $(KIT_LIB_DIR)/fakeram_256x64.lib
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib

lib:
	@$(STAGE) --name lib --stamp $(LIB_DIR)/stamp \
	  --input scripts/unpack_liberty.py scripts/tech_lef.py $(KIT_LIBERTY) $(KIT_TECH_LEF) \
	  $(addprefix --output ,$(call build_liberty,SS,$(FLAVOURS)) $(MACRO_LIBS) $(TECH_LEF)) \
	  -- sh -c '$(PYTHON) scripts/unpack_liberty.py $(LIB_DIR) $(KIT_LIBERTY) && \
	  $(PYTHON) scripts/tech_lef.py $(KIT_TECH_LEF) $(TECH_LEF)'

# synthesis at the slow corner, LVT
SYNTH_VT := L
SYNTH_LIBS = $(call build_liberty,SS,LVT)
SYNTH_ABC_SCRIPT := flow/abc_delay.script
SYNTH_ARITH :=
SYNTH_RTL = $(RTL_FILES)
SYNTH_VARIABLES := LANES SYNTH_VT SYNTH_LIBS MACRO_LIBS SYNTH_ABC_SCRIPT SYNTH_ARITH SYNTH_RTL \
  SYNTH_NETLIST SYNTH_REPORTS
YOSYS_VERSION := $(shell yosys -V)

synth_stage = @$(STAGE) --name $(1) --stamp $(dir $(SYNTH_NETLIST))stamp \
	  --input flow/synth.tcl flow/clock_gate_map.v $(SYNTH_ABC_SCRIPT) $(SYNTH_RTL) $(LIB_DIR)/stamp \
	  $(call settings,$(SYNTH_VARIABLES) YOSYS_VERSION) \
	  --output $(SYNTH_NETLIST) --log $(SYNTH_REPORTS)/yosys.log \
	  -- env $(call environment,$(SYNTH_VARIABLES)) yosys -c flow/synth.tcl

synth: SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
synth: SYNTH_REPORTS = $(BUILD)/synth/reports
synth: lib
	$(call synth_stage,synth)
	@grep -E "cells$$|Chip area" $(SYNTH_REPORTS)/stat.txt | tail -2

# physical stages
NETLIST := $(BUILD)/synth/$(DESIGN).v
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF := $(LIB_DIR)/asap7_tech_1x_201209_eol.lef
SC_LEF := $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SLOW_LIBS = $(call build_liberty,SS,$(FLAVOURS)) $(MACRO_LIBS)
TYPICAL_LIBS = $(call build_liberty,TT,$(FLAVOURS)) $(MACRO_LIBS)
FAST_LIBS = $(call build_liberty,FF,$(FLAVOURS)) $(MACRO_LIBS)
PHYSICAL_VARIABLES := DESIGN PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF SLOW_LIBS TYPICAL_LIBS FAST_LIBS \
  SDC_FUNC SDC_SHIFT NUM_CORES OUT_DIR
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
SHARED_SCRIPTS = $(wildcard flow/platform*.tcl)
FLOORPLAN_SCRIPTS = flow/floorplan.tcl $(SHARED_SCRIPTS) \
  $(filter-out flow/floorplan.tcl,$(wildcard flow/floorplan*.tcl flow/pdn*.tcl flow/pins*.tcl))
PLACE_SCRIPTS = flow/place.tcl $(SHARED_SCRIPTS) $(filter-out flow/place.tcl,$(wildcard flow/place*.tcl flow/scan*.tcl))

# FLOORPLAN_SETTINGS names a level's own outline and bank rows, in place of those of release 1.x.
FLOORPLAN_SETTINGS ?=
floorplan: OUT_DIR = $(BUILD)/floorplan
floorplan: synth
	@$(STAGE) --name floorplan --stamp $(OUT_DIR)/stamp \
	  --input $(FLOORPLAN_SCRIPTS) flow/platform.tcl $(NETLIST) $(SDC_FILES) $(LIB_DIR)/stamp $(FLOORPLAN_SETTINGS) \
	  $(call settings,$(PHYSICAL_VARIABLES) NETLIST OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/floorplan.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) NETLIST) \
	  $(if $(FLOORPLAN_SETTINGS),FLOORPLAN_SETTINGS=$(FLOORPLAN_SETTINGS)) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/floorplan.tcl

# Each later stage reads the database of the one before. INPUT_DB is set for each target, because
# a value set for a target also holds for the stages that it builds first.
place: OUT_DIR = $(BUILD)/place
place: INPUT_DB = $(BUILD)/floorplan/$(DESIGN).odb
place: floorplan
	@$(STAGE) --name place --stamp $(OUT_DIR)/stamp \
	  --input $(PLACE_SCRIPTS) flow/platform.tcl $(INPUT_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/place.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/place.tcl
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(INPUT_DB) --placed $(OUT_DIR)/$(DESIGN).odb \
	  $(if $(FLOORPLAN_SETTINGS),--outline $(FLOORPLAN_SETTINGS)) $(FLOORPLAN_CHECK_ARGS)

# clock tree, routing and hand-off views
CTS_SCRIPTS = flow/cts.tcl flow/clock_balance.tcl flow/reports.tcl $(SHARED_SCRIPTS)
ROUTE_SCRIPTS = flow/route.tcl flow/clock_balance.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)
FINAL_SCRIPTS = flow/final.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)

cts: OUT_DIR = $(BUILD)/cts
cts: INPUT_DB = $(BUILD)/place/$(DESIGN).odb
cts: place
	@$(STAGE) --name cts --stamp $(OUT_DIR)/stamp \
	  --input $(CTS_SCRIPTS) $(INPUT_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/cts.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/cts.tcl
	@cat $(OUT_DIR)/reports/timing_summary.rpt $(OUT_DIR)/reports/clock_tree.rpt

# With DETAILED_ROUTE_LOCK set, the detailed routes of builds side by side take turns
# (flow/route_guard.tcl), and so do ECO1's routing rounds, which load every wire of the layout.
# The lock changes no result, so the guard script is not a stage input.
DETAILED_ROUTE_LOCK ?=
route_guard = $(if $(DETAILED_ROUTE_LOCK),DETAILED_ROUTE_LOCK=$(abspath $(DETAILED_ROUTE_LOCK)) GUARDED_SCRIPT=$(1) \
  openroad -exit -no_init -threads $(NUM_CORES) flow/route_guard.tcl,openroad -exit -no_init -threads $(NUM_CORES) $(1))

route: OUT_DIR = $(BUILD)/route
route: INPUT_DB = $(BUILD)/cts/$(DESIGN).odb
route: cts
	@$(STAGE) --name route --stamp $(OUT_DIR)/stamp \
	  --input $(ROUTE_SCRIPTS) $(INPUT_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/route.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB) $(call route_guard,flow/route.tcl)
	@cat $(OUT_DIR)/reports/route_summary.rpt $(OUT_DIR)/reports/timing_summary.rpt

# ECO on the routed database: one round of repair on extracted wires, or the database unchanged,
# then the flavour changes chosen on the new wires and fillers, in a session of their own
ECO_SCRIPTS = flow/eco.tcl flow/clock_balance.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)
ECO_FLAVOUR_SCRIPTS = flow/eco_flavour.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)

# the flavour changes chosen on a rerouted database, and fillers, in a session of their own
define flavour_recipe
	@$(STAGE) --name $(1)flavour --stamp $(OUT_DIR)/flavour.stamp \
	  --input $(ECO_FLAVOUR_SCRIPTS) $(OUT_DIR)/$(DESIGN)_routed.odb $(OUT_DIR)/flavour_changes.tcl \
	  $(SDC_FILES) $(LIB_DIR)/stamp $(call settings,$(PHYSICAL_VARIABLES) OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/eco_flavour.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES)) INPUT_DB=$(OUT_DIR)/$(DESIGN)_routed.odb \
	  FLAVOUR_CHANGES=$(OUT_DIR)/flavour_changes.tcl \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco_flavour.tcl
endef

eco: OUT_DIR = $(BUILD)/eco
eco: INPUT_DB = $(BUILD)/route/$(DESIGN).odb
eco: route
	@$(STAGE) --name eco --stamp $(OUT_DIR)/stamp \
	  --input $(ECO_SCRIPTS) $(INPUT_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN)_routed.odb --output $(OUT_DIR)/flavour_changes.tcl \
	  --log $(OUT_DIR)/eco.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB) $(call route_guard,flow/eco.tcl)
	$(call flavour_recipe,eco-)
	@cat $(OUT_DIR)/reports/eco_summary.rpt

# The GDS is streamed by KLayout from the final DEF, with every layout in the kit's gds folder.
# The SRAM has none in the kit and stays an empty cell, as its LEF abstract is all that exists.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
KLAYOUT_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds))
GDS_ALLOW_EMPTY := fakeram_256x64
GDS_VARIABLES := KLAYOUT_PYTHON KLAYOUT_VERSION KLAYOUT_TECHNOLOGY KIT_GDS GDS_ALLOW_EMPTY

# database, DEF, netlists and parasitics of a routed level, then its GDS
define final_recipe
	@$(STAGE) --name $(1)final --stamp $(OUT_DIR)/stamp \
	  --input $(FINAL_SCRIPTS) $(INPUT_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION) \
	  $(addprefix --output $(OUT_DIR)/$(DESIGN),.odb .def .v _physical.v .spef) --log $(OUT_DIR)/final.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/final.tcl
	@$(STAGE) --name $(1)gds --stamp $(OUT_DIR)/gds.stamp \
	  --input scripts/stream_gds.py $(OUT_DIR)/$(DESIGN).def $(KLAYOUT_TECHNOLOGY) $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) $(KIT_GDS) \
	  $(call settings,$(GDS_VARIABLES)) \
	  --output $(OUT_DIR)/$(DESIGN).gds --log $(OUT_DIR)/gds.log \
	  -- $(KLAYOUT_PYTHON) scripts/stream_gds.py --design $(DESIGN) --def $(OUT_DIR)/$(DESIGN).def \
	  --template $(KLAYOUT_TECHNOLOGY) --technology $(OUT_DIR)/$(DESIGN).lyt \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(KIT_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --output $(OUT_DIR)/$(DESIGN).gds
	@tail -1 $(OUT_DIR)/gds.log
endef

# Hold at the fast corner judged one corner and one mode in a session, as sign-off judges it, and
# mended by flavour changes on the ECO stage's database, whose wires stay as they are
# (scripts/hold_alone.py). The flow's stages load both corners together: there the derivative's ECO
# stage read +5.5 ps of hold at FF on a path that sign-off read at -2.1 ps. Levels whose make
# settings set HOLD_ALONE run it ahead of the final stage; release 1.x passes hold at sign-off
# without it, and its stages are unchanged.
# A change must leave HOLD_GUARD of setup room at SS on every path through its cell. On the
# derivative's descriptor port the hold path is also the setup path at SS (desc_valid to
# u_intake.desc_ready_reg), so each ps of hold costs two to nine of setup, and changes are taken by
# hold gained per setup lost.
HOLD_ALONE ?=
HOLD_MARGIN := 3
HOLD_GUARD := 25
HOLD_ROUNDS := 6
HOLD_SCRIPTS = scripts/hold_alone.py flow/hold_alone.tcl $(ECO_FLAVOUR_SCRIPTS)
HOLD_SPEF = $(BUILD)/eco/eco_routed.spef
hold: OUT_DIR = $(BUILD)/hold
hold: INPUT_DB = $(BUILD)/eco/$(DESIGN).odb
hold: eco
	@$(STAGE) --name hold --stamp $(OUT_DIR)/stamp \
	  --input $(HOLD_SCRIPTS) $(INPUT_DB) $(HOLD_SPEF) $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB OPENROAD_VERSION HOLD_MARGIN HOLD_GUARD HOLD_ROUNDS) \
	  --output $(OUT_DIR)/$(DESIGN).odb --log $(OUT_DIR)/hold.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES)) $(PYTHON) scripts/hold_alone.py --db $(INPUT_DB) \
	  --spef $(HOLD_SPEF) --mode func=$(SDC_FUNC) --mode shift=$(SDC_SHIFT) --out $(OUT_DIR) \
	  --design $(DESIGN) --threads $(NUM_CORES) --margin $(HOLD_MARGIN) --guard $(HOLD_GUARD) \
	  --rounds $(HOLD_ROUNDS)
	@cat $(OUT_DIR)/reports/hold_alone.rpt

final: OUT_DIR = $(BUILD)/final
final: INPUT_DB = $(BUILD)/$(if $(HOLD_ALONE),hold,eco)/$(DESIGN).odb
final: $(if $(HOLD_ALONE),hold,eco)
	$(call final_recipe,)

# hand-off views from the final database: LEF, each mode's SDC as resolved on the layout, and a
# Liberty model for each corner, each written in a session of its own
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
FINAL_DIR := $(BUILD)/final
FINAL_DB = $(FINAL_DIR)/$(DESIGN).odb
FINAL_SPEF = $(FINAL_DIR)/$(DESIGN).spef
view_environment = env $(call environment,DESIGN PLATFORM_DIR SLOW_LIBS FAST_LIBS) INPUT_DB=$(FINAL_DB) \
  SPEF=$(FINAL_SPEF) OUT_DIR=$(VIEWS_DIR)
corner_libs = $(call build_liberty,$(shell echo $(1) | tr a-z A-Z),$(FLAVOURS)) $(MACRO_LIBS)

define views_recipe
	@$(STAGE) --name $(1)views-lef --stamp $(VIEWS_DIR)/lef.stamp \
	  --input flow/views.tcl $(FINAL_DB) --setting "OPENROAD_VERSION=$(OPENROAD_VERSION)" \
	  --output $(VIEWS_DIR)/$(DESIGN).lef --log $(VIEWS_DIR)/lef.log \
	  -- $(view_environment) VIEW=lef openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl
	@for mode in func shift; do \
	  $(STAGE) --name $(1)views-sdc-$$mode --stamp $(VIEWS_DIR)/$$mode.stamp \
	  --input flow/views.tcl flow/platform.tcl $(FINAL_DB) $(FINAL_SPEF) $(SDC_FILES) $(LIB_DIR)/stamp \
	  --setting "OPENROAD_VERSION=$(OPENROAD_VERSION)" \
	  --output $(VIEWS_DIR)/$(DESIGN)_$$mode.sdc --log $(VIEWS_DIR)/sdc_$$mode.log \
	  -- $(view_environment) VIEW=sdc MODE=$$mode MODE_SDC=flow/$(DESIGN)_$$mode.sdc \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl || exit 1; \
	done
	@$(foreach corner,$(VIEW_CORNERS),$(STAGE) --name $(1)views-liberty-$(corner) \
	  --stamp $(VIEWS_DIR)/$(corner).stamp \
	  --input flow/views.tcl $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_DIR)/$(DESIGN)_func.sdc $(LIB_DIR)/stamp \
	  --setting "OPENROAD_VERSION=$(OPENROAD_VERSION)" \
	  --output $(VIEWS_DIR)/$(DESIGN)_$(corner).lib --log $(VIEWS_DIR)/liberty_$(corner).log \
	  -- $(view_environment) VIEW=liberty CORNER=$(corner) CORNER_LIBS='$(call corner_libs,$(corner))' \
	  FUNC_SDC=$(VIEWS_DIR)/$(DESIGN)_func.sdc openroad -exit -no_init -threads $(NUM_CORES) flow/views.tcl &&) true
	@ls $(VIEWS_DIR)/*.lef $(VIEWS_DIR)/*.sdc $(VIEWS_DIR)/*.lib $(FINAL_DIR)/$(DESIGN).gds \
	  $(FINAL_DIR)/$(DESIGN).v $(FINAL_SPEF)
endef

views: final
	$(call views_recipe,)

# ECO1, release 1.1: a patched copy of the sources under build/, its synthesis by the frozen
# script, the changed registers' new fan-in and the spares on the release 1.0 final database, and
# the same final stages and views. The 1.0 database must exist: these targets never rebuild it.
ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_PATCH := eco/eco1.patch
ECO1_COPIED := design.json rtl model tb tests/cases scripts/make_cases.py
ECO1_COPIED_FILES := $(sort $(wildcard design.json rtl/*.sv model/*.py model/*.sv tb/*.sv tests/cases/* scripts/make_cases.py))
ECO1_RTL = $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_BENCH = $(addprefix $(ECO1_SOURCE)/,$(BENCH_FILES))
RELEASE_DB := $(BUILD)/final/$(DESIGN).odb

eco1-source:
	@$(STAGE) --name eco1-source --stamp $(ECO1_DIR)/source.stamp \
	  --input scripts/eco_source.py $(ECO1_PATCH) $(ECO1_COPIED_FILES) \
	  --output $(ECO1_DIR)/design.json --log $(ECO1_DIR)/source.log \
	  -- $(PYTHON) scripts/eco_source.py --patch $(ECO1_PATCH) --copy $(ECO1_COPIED) --out $(ECO1_SOURCE) \
	  --design $(ECO1_DIR)/design.json

eco1-synth: SYNTH_NETLIST = $(ECO1_DIR)/synth/$(DESIGN).v
eco1-synth: SYNTH_REPORTS = $(ECO1_DIR)/synth/reports
eco1-synth: SYNTH_RTL = $(ECO1_RTL)
eco1-synth: eco1-source lib
	$(call synth_stage,eco1-synth)
	@grep -E "cells$$|Chip area" $(SYNTH_REPORTS)/stat.txt | tail -2

# Registers whose next state changed, and one gate for each on the 1.0 final netlist.
ECO1_CONE := $(ECO1_DIR)/cone
eco1-cone: eco1-synth
	@$(STAGE) --name eco1-cone --stamp $(ECO1_CONE)/stamp \
	  --input scripts/eco_cone.py $(NETLIST) $(ECO1_DIR)/synth/$(DESIGN).v $(BUILD)/final/$(DESIGN).v $(LIB_DIR)/stamp \
	  --output $(ECO1_CONE)/patch.tsv --log $(ECO1_CONE)/cone.log \
	  -- $(PYTHON) scripts/eco_cone.py --liberty $(filter-out $(MACRO_LIBS),$(SLOW_LIBS)) \
	  --synth-before $(NETLIST) --synth-after $(ECO1_DIR)/synth/$(DESIGN).v --final $(BUILD)/final/$(DESIGN).v \
	  --hold scan_en=0 --hold test_mode=0 --report $(ECO1_CONE)/cone.rpt --patch $(ECO1_CONE)/patch.tsv
	@cat $(ECO1_CONE)/cone.rpt

# The layout change: the patch and spares placed; routing rounds of the changed nets in a scratch
# session that holds every other wire, each followed by a check of the new wires on the patched
# database and, once clean, the flavour changes chosen on them; then those changes and fillers.
SPARE_SHARE := 0.01
ECO1_ROUNDS := 4
ECO1_SCRIPTS = flow/eco1.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)
ECO1_TIMING_SCRIPTS = flow/eco1_timing.tcl flow/eco.tcl flow/routed_stage.tcl flow/reports.tcl $(SHARED_SCRIPTS)
eco1: OUT_DIR = $(ECO1_FLOW)/eco
eco1: INPUT_DB = $(RELEASE_DB)
eco1: eco1-cone
	@$(STAGE) --name eco1-place --stamp $(OUT_DIR)/place.stamp \
	  --input $(ECO1_SCRIPTS) $(INPUT_DB) $(ECO1_CONE)/patch.tsv $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) INPUT_DB SPARE_SHARE OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN)_placed.odb --output $(OUT_DIR)/$(DESIGN)_placed.def \
	  --output $(OUT_DIR)/changed_nets.txt --log $(OUT_DIR)/eco1_place.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) INPUT_DB SPARE_SHARE) ECO_PATCH=$(ECO1_CONE)/patch.tsv \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/eco1.tcl
	@$(STAGE) --name eco1-route --stamp $(OUT_DIR)/route.stamp \
	  --input flow/eco1_rounds.sh flow/eco1_route.tcl $(ECO1_TIMING_SCRIPTS) $(OUT_DIR)/$(DESIGN)_placed.def \
	  $(OUT_DIR)/$(DESIGN)_placed.odb $(OUT_DIR)/changed_nets.txt $(SDC_FILES) $(LIB_DIR)/stamp \
	  $(call settings,$(PHYSICAL_VARIABLES) ECO1_ROUNDS OPENROAD_VERSION) \
	  --output $(OUT_DIR)/$(DESIGN)_routed.odb --output $(OUT_DIR)/flavour_changes.tcl --log $(OUT_DIR)/eco1_route.log \
	  -- env $(call environment,$(PHYSICAL_VARIABLES) ECO1_ROUNDS) INPUT_DB=$(OUT_DIR)/$(DESIGN)_placed.odb \
	  PLACED_DEF=$(OUT_DIR)/$(DESIGN)_placed.def CHANGED_NETS=$(OUT_DIR)/changed_nets.txt \
	  ECO1_ROUTED_DEF=$(OUT_DIR)/eco1_routed_scratch.def ECO1_ADJUSTMENTS=$(OUT_DIR)/eco1_adjustments.txt \
	  $(if $(DETAILED_ROUTE_LOCK),flock -x $(abspath $(DETAILED_ROUTE_LOCK))) sh flow/eco1_rounds.sh
	$(call flavour_recipe,eco1-)
	@cat $(OUT_DIR)/reports/eco1_summary.rpt

eco1-final: OUT_DIR = $(ECO1_FLOW)/final
eco1-final: INPUT_DB = $(ECO1_FLOW)/eco/$(DESIGN).odb
eco1-final: eco1
	$(call final_recipe,eco1-)

# picture of the ECO's cells and new wires over the release 1.0 layout, for the run record
eco1-picture: eco1
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --gds $(BUILD)/final/$(DESIGN).gds \
	  --markers $(ECO1_FLOW)/eco/eco1_markers.txt --out $(ECO1_DIR)/eco1_change.png

eco1-views: VIEWS_DIR = $(ECO1_DIR)/views
eco1-views: FINAL_DIR = $(ECO1_FLOW)/final
eco1-views: eco1-final
	$(call views_recipe,eco1-)

# the whole sign-off from a clean checkout: the release 1.x chain (1.0, then ECO1 on its database) at
# 8 threads, as its databases were made, beside the eight-lane derivative at LANES8_CORES. Once
# release 1.0's views exist, its checks and sign-off run beside the ECO1 layout, which needs only the
# 1.0 database. The largest sessions are the eight-lane detailed routes (22.7 GB) and ECO1's routing
# rounds (22.5 GB). Two of them together left the machine 2 GB on run signoff-all-10, so they take
# turns on SIGNOFF_LOCK, while the 1.0 routes (16 GB) run beside them. Every part runs even when an
# earlier one fails, and the target fails on any failure but an own check's miss that
# signoff/pending lists under its key; the command's own verdict OPEN counts as open too.
# SIGNOFF_ARGS passes options to the sign-off command, such as --record.
SIGNOFF_ARGS ?=
SIGNOFF_LOCK ?=
signoff:
	@mkdir -p build
	@$(MAKE) -j 2 signoff-release1 lanes8-signoff NUM_CORES=8 SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	  SIGNOFF_LOCK=build/signoff.lock

# release 1.0 and ECO1: every stage from the netlist to GDS and the hand-off views; then, beside the
# ECO1 chain, the scan shift, reset, crossing and operand-hold simulations, the own target scripts
# on the final database and the sign-off command for 1.0. At four lanes the partial-load target is
# out of reach, so make power-targets fails there with its listed miss, partial_power.
LISTED_POWER_MISS = $(PYTHON) scripts/listed_miss.py --key partial_power \
  --fails "FAIL power targets: sparse"
.PHONY: signoff-release1 release1-checks
signoff-release1:
	@status=0; \
	$(MAKE) views NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) -k -j 2 release1-checks eco1-signoff NUM_CORES=$(NUM_CORES) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	  $(if $(SIGNOFF_LOCK),DETAILED_ROUTE_LOCK=$(SIGNOFF_LOCK)) || status=1; \
	exit $$status

release1-checks:
	@status=0; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) cdc-sim || status=1; \
	$(MAKE) operand-hold || status=1; \
	$(MAKE) scan-sim SCAN_SIM_STAGE=final NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) design-targets TARGETS_STAGE=final NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) clock-targets CLOCK_TARGETS_STAGE=final NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) power-targets TARGETS_STAGE=final NUM_CORES=$(NUM_CORES) \
	  || $(LISTED_POWER_MISS) --log build/targets/final/power/power.log || status=1; \
	$(MAKE) gds-rules-step || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# ECO1 alone, on the release 1.0 database already built: its layout and views, the simulations
# that its patch touches, the own target scripts on its final database, then its sign-off.
# The crossing unit testbench reads no file that the patch changes, so the release's run stands.
ECO1_CHECKS = CHECK_DIR=$(ECO1_FLOW) CHECK_NAME=eco1/ NUM_CORES=$(NUM_CORES)
eco1-signoff:
	@status=0; \
	$(MAKE) eco1-views NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) eco1-picture NUM_CORES=$(NUM_CORES) || status=1; \
	$(MAKE) reset-sim RTL_FILES="$(ECO1_RTL)" RESET_SIM_DIR=build/reset_sim/eco1 || status=1; \
	$(MAKE) operand-hold RTL_FILES="$(ECO1_RTL)" BENCH_FILES="$(ECO1_BENCH)" \
	  OPERAND_HOLD_DIR=build/operand_hold/eco1 || status=1; \
	$(MAKE) scan-sim SCAN_SIM_STAGE=final $(ECO1_CHECKS) || status=1; \
	$(MAKE) design-targets TARGETS_STAGE=final $(ECO1_CHECKS) || status=1; \
	$(MAKE) clock-targets CLOCK_TARGETS_STAGE=final $(ECO1_CHECKS) || status=1; \
	$(MAKE) power-targets TARGETS_STAGE=final $(ECO1_CHECKS) POWER_DESIGN=$(ECO1_DIR)/design.json \
	  BENCH_FILES="$(ECO1_BENCH)" POWER_MACRO_MODEL=$(ECO1_SOURCE)/model/fakeram_256x64.sv \
	  || $(LISTED_POWER_MISS) --log build/targets/eco1/final/power/power.log || status=1; \
	$(MAKE) gds-rules-step $(ECO1_CHECKS) || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Eight-lane derivative, release 2.0: the release 1.1 copy of the sources at LANES = 8, built by the
# same stages under build/lanes8/flow with its own outline, at its own pinned thread count. Every tool
# reads the copy with EAUZE_DAS_LANES defined as 8, since the locked bench sets no parameter.
LANES8_DIR := build/lanes8
LANES8_FLOW := $(LANES8_DIR)/flow
LANES8_CORES ?= 7
LANES8_OUTLINE := flow/lanes8/outline.tcl
LANES8_DESIGN := $(LANES8_DIR)/design.json
LANES8_STAGES := synth floorplan place cts route eco hold final views
LANES8_MAKE = $(MAKE) BUILD=$(LANES8_FLOW) LANES=8 NUM_CORES=$(LANES8_CORES) HOLD_ALONE=1 RTL_FILES="$(ECO1_RTL)" \
  $(if $(SIGNOFF_LOCK),DETAILED_ROUTE_LOCK=$(SIGNOFF_LOCK)) \
  BENCH_FILES="$(ECO1_BENCH)" FLOORPLAN_SETTINGS=$(LANES8_OUTLINE) CHECK_NAME=lanes8/ \
  FLOORPLAN_CHECK_ARGS="--limits signoff/$(DESIGN)_lanes8.limits.toml" \
  RESET_SIM_DIR=build/reset_sim/lanes8 OPERAND_HOLD_DIR=build/operand_hold/lanes8 \
  POWER_DESIGN=$(LANES8_DESIGN) POWER_MACRO_MODEL=$(ECO1_SOURCE)/model/fakeram_256x64.sv

.PHONY: lanes8-source $(addprefix lanes8-,$(LANES8_STAGES)) lanes8-signoff

lanes8-source: eco1-source
	@$(STAGE) --name lanes8-source --stamp $(LANES8_DIR)/source.stamp \
	  --input scripts/level_design.py $(ECO1_DIR)/design.json \
	  --output $(LANES8_DESIGN) --log $(LANES8_DIR)/source.log \
	  -- $(PYTHON) scripts/level_design.py --source $(ECO1_DIR)/design.json --define EAUZE_DAS_LANES=8 \
	  --claim 16 --out $(LANES8_DESIGN)

$(addprefix lanes8-,$(LANES8_STAGES)): lanes8-%: lanes8-source
	@$(LANES8_MAKE) $*

# The derivative alone: its layout and views, the simulations at eight lanes, the own target scripts
# on its final database, then its sign-off. Its misses have rows of their own in signoff/pending.
lanes8-signoff: lanes8-source
	@status=0; \
	$(LANES8_MAKE) views || status=1; \
	$(LANES8_MAKE) reset-sim || status=1; \
	$(LANES8_MAKE) operand-hold || status=1; \
	$(LANES8_MAKE) scan-sim SCAN_SIM_STAGE=final || status=1; \
	$(LANES8_MAKE) design-targets TARGETS_STAGE=final || status=1; \
	$(LANES8_MAKE) clock-targets CLOCK_TARGETS_STAGE=final || status=1; \
	$(LANES8_MAKE) power-targets TARGETS_STAGE=final || status=1; \
	$(LANES8_MAKE) gds-rules-step || status=1; \
	signoff run signoff/$(DESIGN)_lanes8.toml -j $(LANES8_CORES) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Whole-die rules of a level's final GDS that the sign-off drc does not judge on this design
# (scripts/check_gds_rules.py): every cut inside both metals, and no short metal edge too close to
# a long one. CHECK_DIR and CHECK_NAME point it at another level. gds-rules-step is the step that
# make signoff runs for each level: any failure of the rules, a short-edge gap included, fails it.
GDS_RULES_DIR = build/gds_rules/$(CHECK_NAME)final
.PHONY: gds-rules gds-rules-step gds-rules-test
gds-rules:
	@$(STAGE) --name gds-rules --stamp $(GDS_RULES_DIR)/stamp \
	  --input scripts/check_gds_rules.py $(CHECK_DIR)/final/$(DESIGN).gds $(call settings,KLAYOUT_VERSION) \
	  --output $(GDS_RULES_DIR)/rules.rpt --log $(GDS_RULES_DIR)/rules.log \
	  -- $(KLAYOUT_PYTHON) scripts/check_gds_rules.py --gds $(CHECK_DIR)/final/$(DESIGN).gds --top $(DESIGN) \
	  --report $(GDS_RULES_DIR)/rules.rpt
	@cat $(GDS_RULES_DIR)/rules.log

gds-rules-step:
	@$(MAKE) --no-print-directory gds-rules

# the rules script on small layouts with and without each fault, then make signoff's step on a
# whole-level layout with and without a short-edge gap
gds-rules-test:
	$(KLAYOUT_PYTHON) tests/gds_rules/run_tests.py --out build/test/gds_rules --make '$(MAKE)'

# scan shift through every chain, on the placed database or, with SCAN_SIM_STAGE = final, the final one
CHECK_DIR ?= $(BUILD)
CHECK_NAME ?=
SCAN_SIM_STAGE ?= place
SCAN_SIM_DIR = build/scan_sim/$(CHECK_NAME)$(SCAN_SIM_STAGE)
# The clock tree stage stitches the chains again leaf by leaf and writes its own list.
SCAN_CHAINS = $(BUILD)/$(if $(filter floorplan place,$(SCAN_SIM_STAGE)),place,cts)/scan_chains.txt
VERILATOR_VERSION := $(shell verilator --version 2>/dev/null)

scan-sim: $(SCAN_SIM_STAGE)
	@$(STAGE) --name scan-sim --stamp $(SCAN_SIM_DIR)/stamp \
	  --input scripts/scan_shift_sim.py tests/scan/scan_shift_tb.sv model/fakeram_256x64.sv \
	  $(CHECK_DIR)/$(SCAN_SIM_STAGE)/$(DESIGN).odb $(SCAN_CHAINS) $(LIB_DIR)/stamp \
	  $(call settings,OPENROAD_VERSION YOSYS_VERSION VERILATOR_VERSION) \
	  --output $(SCAN_SIM_DIR)/scan_sim.log --log $(SCAN_SIM_DIR)/scan_sim.log \
	  -- $(PYTHON) scripts/scan_shift_sim.py --odb $(CHECK_DIR)/$(SCAN_SIM_STAGE)/$(DESIGN).odb \
	  --chains $(SCAN_CHAINS) --liberty $(LIB_DIR) --out $(SCAN_SIM_DIR)
	@cat $(SCAN_SIM_DIR)/scan_sim.log

# four-state reset simulation of the RTL
# Icarus cannot parse the RTL's concurrent assertions and some of its selects into packed arrays,
# so slang elaborates the RTL and Yosys writes its processes back as plain Verilog, unoptimized.
# An if or case on an unknown condition then gives an unknown result, as gates would, where
# the RTL read directly would take one branch.
RESET_SIM_DIR := build/reset_sim
RESET_SIM_RTL := $(RESET_SIM_DIR)/$(DESIGN)_rtl.v
RESET_SIM_ELABORATE = read_slang --top $(DESIGN) -G LANES=$(LANES) --ignore-assertions \
  --blackboxed-module fakeram_256x64 $(RTL_FILES) model/fakeram_256x64.sv; proc; \
  write_verilog -noattr $(RESET_SIM_RTL)
ICARUS_VERSION := $(shell iverilog -V 2>/dev/null | head -1)

reset-sim:
	@$(STAGE) --name reset-sim --stamp $(RESET_SIM_DIR)/stamp \
	  --input $(RTL_FILES) model/fakeram_256x64.sv tests/reset/reset_x_tb.sv \
	  $(call settings,LANES YOSYS_VERSION ICARUS_VERSION) \
	  --output $(RESET_SIM_DIR)/reset_sim.log --log $(RESET_SIM_DIR)/reset_sim.log \
	  -- sh -c 'yosys -qq -l $(RESET_SIM_DIR)/yosys.log -p "$(RESET_SIM_ELABORATE)" \
	  && iverilog -g2012 -s reset_x_tb -o $(RESET_SIM_DIR)/reset_x_tb.vvp $(RESET_SIM_RTL) \
	  model/fakeram_256x64.sv tests/reset/reset_x_tb.sv \
	  && timeout 600 vvp -n $(RESET_SIM_DIR)/reset_x_tb.vvp'
	@cat $(RESET_SIM_DIR)/reset_sim.log

# unit testbench of the register port and the settings crossing: plain synchronizers, synchronizers
# with a random first-stage delay, and the same from a random start state, each over six clock
# phases and three seeds, with the reset sequences of the soak one at a time and overlapping
CDC_SIM_DIR := build/cdc_sim
CDC_SIM_RTL := $(addprefix rtl/,das_pkg.sv das_sync.sv das_clock_gate.sv das_reset_sync.sv das_regs.sv \
  das_cfg_cdc.sv)

cdc-sim:
	@$(STAGE) --name cdc-sim --stamp $(CDC_SIM_DIR)/stamp \
	  --input scripts/cdc_sim.py $(CDC_SIM_RTL) tests/cdc/cfg_cdc_tb.sv tests/cdc/das_sync_random.sv \
	  $(call settings,VERILATOR_VERSION) \
	  --output $(CDC_SIM_DIR)/cdc_sim.log --log $(CDC_SIM_DIR)/cdc_sim.log \
	  -- timeout 1200 $(PYTHON) scripts/cdc_sim.py --rtl $(CDC_SIM_RTL) --out $(CDC_SIM_DIR) --jobs 3
	@cat $(CDC_SIM_DIR)/cdc_sim.log

# operand holding of held slots, checked inside the design by a bench build of its own
# The fuse weight registers of the frozen RTL load on every valid slot, so this target fails.
OPERAND_HOLD_DIR := build/operand_hold
OPERAND_HOLD_RUNS := edges workload

operand-hold:
	@$(STAGE) --name operand-hold --stamp $(OPERAND_HOLD_DIR)/stamp \
	  --input $(RTL_FILES) $(BENCH_FILES) $(call settings,VERILATOR_VERSION OPERAND_HOLD_RUNS LANES) \
	  --output $(OPERAND_HOLD_DIR)/operand_hold.log --log $(OPERAND_HOLD_DIR)/operand_hold.log \
	  -- sh -c 'verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-ZERODLY -DOPERAND_HOLD_CHECKS -DEAUZE_DAS_LANES=$(LANES) --x-initial unique --x-assign unique \
	  --top-module eauze_das_tb -Mdir $(OPERAND_HOLD_DIR)/obj $(RTL_FILES) $(BENCH_FILES) > /dev/null || exit 1; \
	  for run in $(OPERAND_HOLD_RUNS); do \
	  timeout 600 $(OPERAND_HOLD_DIR)/obj/Veauze_das_tb +test=$$run +seed=1 > $(OPERAND_HOLD_DIR)/$$run.log; \
	  grep -E "operand|^BENCH|^FIGURE cycles_per_head" $(OPERAND_HOLD_DIR)/$$run.log; \
	  grep -Eq "^BENCH (PASS|FAIL)" $(OPERAND_HOLD_DIR)/$$run.log || exit 1; done'
	@cat $(OPERAND_HOLD_DIR)/operand_hold.log
	@! grep -q "BENCH FAIL" $(OPERAND_HOLD_DIR)/operand_hold.log

# model tests, generated cases, testbench
test:
	$(PYTHON) -m pytest -q model
	@mkdir -p build/test
	$(PYTHON) scripts/make_cases.py --output build/test/vectors.memh
	cmp build/test/vectors.memh tests/cases/vectors.memh
	signoff run signoff/$(DESIGN).toml --only design,bench --out build/test/signoff

# continuous integration, the levels side by side
# Frozen levels (1.0 and ECO1): model tests, lock, design, bench and fault checks, the four-state
# reset simulation and the crossing unit testbench, and the early sign-off run of each on its
# synthesized netlist. The eight-lane derivative: lock, design, bench, coverage, mutants and faults,
# the reset simulation at eight lanes, and the only flow run, through placement, with its own
# floorplan checks, scan shift through every chain and the early sign-off run.
ci: lanes8-source
	@mkdir -p build/ci
	$(MAKE) -j 3 --output-sync=target ci-frozen ci-lanes8 ci-early NUM_CORES=$(NUM_CORES)

.PHONY: ci-frozen ci-lanes8 ci-early
ci-frozen:
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,faults -j 4 --out build/ci/function
	cd $(ECO1_SOURCE) && $(PYTHON) -m pytest -q -p no:cacheprovider model
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,faults -j 4 --out build/ci/eco1
	$(MAKE) reset-sim
	$(MAKE) cdc-sim
	$(MAKE) gds-rules-test

ci-lanes8:
	signoff run signoff/$(DESIGN)_lanes8.toml --only lock,design,bench,coverage,mutants,faults -j 4 \
	  --out build/ci/lanes8_function
	$(LANES8_MAKE) reset-sim
	$(LANES8_MAKE) place
	$(LANES8_MAKE) scan-sim
	signoff run signoff/$(DESIGN)_lanes8.toml --early $(LANES8_FLOW)/place/$(DESIGN).odb --out build/ci/lanes8_early

# Placing 1.0 as well would take CI well past its 20 minutes, so the frozen levels are judged on
# their netlists, which leaves their taps unjudged.
ci-early:
	$(MAKE) synth
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/synth/$(DESIGN).v --out build/ci/early
	$(MAKE) eco1-synth
	signoff run signoff/$(DESIGN)_eco1.toml --early $(ECO1_DIR)/synth/$(DESIGN).v --out build/ci/eco1_early

clean:
	rm -rf $(BUILD) build/test

# own checks of the targets that sign-off does not measure
# design-targets and power-targets read the placed database unless TARGETS_STAGE names a later
# stage, and clock-targets needs a clock tree, so it reads the cts database unless told otherwise.
# CHECK_DIR and CHECK_NAME point these and scan-sim at another level's databases.
TARGETS_STAGE ?= place
CLOCK_TARGETS_STAGE ?= cts
TARGETS_DIR = build/targets/$(CHECK_NAME)$(TARGETS_STAGE)
CLOCK_TARGETS_DIR = build/targets/$(CHECK_NAME)$(CLOCK_TARGETS_STAGE)/clock
TARGETS_DB = $(CHECK_DIR)/$(TARGETS_STAGE)/$(DESIGN).odb
CLOCK_TARGETS_DB = $(CHECK_DIR)/$(CLOCK_TARGETS_STAGE)/$(DESIGN).odb
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
POWER_RUNS := workload idle sparse
POWER_DESIGN ?= design.json
POWER_MACRO_MODEL ?= model/fakeram_256x64.sv
POWER_DIR = $(TARGETS_DIR)/power
TOOL_MESSAGES := ^\[(INFO|WARNING) |^Annotated |^OpenROAD |^Features |^This program |^Components |^License |^Copyright

.PHONY: design-targets clock-targets power-activity power-targets

design-targets: $(TARGETS_STAGE)
	openroad -python -no_splash -exit scripts/design_targets.py --floorplan $(BUILD)/floorplan/$(DESIGN).odb $(TARGETS_DB)

# one run for each mode, both at SS, TT and FF
clock-targets: $(CLOCK_TARGETS_STAGE)
	@status=0; for mode in func shift; do \
	  $(STAGE) --name clock-targets-$$mode --stamp $(CLOCK_TARGETS_DIR)/$$mode.stamp \
	  --input scripts/clock_targets.tcl $(CLOCK_TARGETS_DB) $(SDC_FILES) $(LIB_DIR)/stamp \
	  --setting "OPENROAD_VERSION=$(OPENROAD_VERSION)" \
	  --output $(CLOCK_TARGETS_DIR)/$$mode.log --log $(CLOCK_TARGETS_DIR)/$$mode.log \
	  -- env $(call environment,PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS) \
	  CLOCK_DB=$(CLOCK_TARGETS_DB) CLOCK_SDC=flow/$(DESIGN)_$$mode.sdc MODE=$$mode OUT_DIR=$(CLOCK_TARGETS_DIR) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/clock_targets.tcl > /dev/null || status=1; \
	  grep -Ev '$(TOOL_MESSAGES)' $(CLOCK_TARGETS_DIR)/$$mode.log; \
	done; exit $$status

# The activity files come from bench runs on the database's netlist (scripts/power_activity.py).
power-activity: $(TARGETS_STAGE)
	@$(STAGE) --name power-activity --stamp $(POWER_DIR)/stamp \
	  --input scripts/power_activity.py $(POWER_DESIGN) $(BENCH_FILES) $(TARGETS_DB) $(LIB_DIR)/stamp \
	  $(call settings,POWER_RUNS OPENROAD_VERSION YOSYS_VERSION VERILATOR_VERSION) \
	  $(addprefix --output $(POWER_DIR)/,$(addsuffix .saif,$(POWER_RUNS))) --log $(POWER_DIR)/activity.log \
	  -- $(PYTHON) scripts/power_activity.py --database $(TARGETS_DB) --out $(POWER_DIR) --runs $(POWER_RUNS) \
	  --design $(POWER_DESIGN) --macro-model $(POWER_MACRO_MODEL) \
	  --liberty $(call build_liberty,TT,$(FLAVOURS)) --jobs $(NUM_CORES)
	@cat $(POWER_DIR)/activity.log

# A routed level's power is taken on its final stage's extracted wires (POWER_SPEF).
POWER_SPEF = $(if $(filter final,$(TARGETS_STAGE)),$(CHECK_DIR)/final/$(DESIGN).spef)
power-targets: power-activity
	@$(STAGE) --name power-targets --stamp $(POWER_DIR)/power.stamp \
	  --input scripts/power_ratio.tcl $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_RUNS))) \
	  $(TARGETS_DB) $(POWER_SPEF) $(SDC_FILES) $(LIB_DIR)/stamp \
	  --setting "OPENROAD_VERSION=$(OPENROAD_VERSION)" \
	  --output $(POWER_DIR)/power.log --log $(POWER_DIR)/power.log \
	  -- env $(call environment,PLATFORM_DIR SDC_FUNC TYPICAL_LIBS POWER_SPEF) POWER_DB=$(TARGETS_DB) ACTIVITY_DIR=$(POWER_DIR) \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/power_ratio.tcl
	@grep -Ev '$(TOOL_MESSAGES)' $(POWER_DIR)/power.log
