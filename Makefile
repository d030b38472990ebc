# Stages rebuild when the content of their inputs changes. Each stage keeps
# a stamp of its inputs' digest under build/stamps, so a fresh checkout with
# the same content reuses the results in build/.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DEFAULT_GOAL := all

# The OpenROAD-flow-scripts tree whose ASAP7 platform the flow reads; the environment's wins.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STAMP := scripts/content_stamp.sh
STAMPS := build/stamps
# The functional constraints of the layout being built, and the speed grade whose settings file
# flow/settings.tcl reads after its own (none for revision A). Section 1.2 GHZ GRADE sets both.
FUNC_SDC := constraints/func.sdc
FLOW_GRADE :=
export FLOW_GRADE

include tools/tools.mk

FLOW_DIR := build/flow
SIGNOFF_CONFIG := signoff/pisanite_cva.toml

FLOW_SETTINGS := flow/settings.tcl
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_SETTINGS) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
PLACE_INPUTS := $(FLOW_DIR)/2_floorplan.odb $(FUNC_SDC) $(FLOW_SETTINGS) \
    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_list.tcl
# From the clock tree on, the stages time the functional and the scan shift modes together.
FLOW_CONSTRAINTS := $(FUNC_SDC) constraints/scan_shift.sdc
CTS_INPUTS := $(FLOW_DIR)/3_place.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) \
    flow/cts.tcl flow/clock_measure.tcl
GLOBAL_ROUTE_INPUTS := $(FLOW_DIR)/4_cts.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) \
    flow/global_route.tcl flow/clock_measure.tcl
ROUTE_INPUTS := $(FLOW_DIR)/5_1_grt.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) flow/route.tcl
ECO_INPUTS := $(FLOW_DIR)/5_route.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) \
    flow/eco.tcl flow/hold_trim.tcl flow/clock_measure.tcl
FINISH_INPUTS := $(FLOW_DIR)/5_2_eco.odb $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS) \
    flow/finish.tcl flow/clock_measure.tcl flow/spare_list.tcl
GDS_INPUTS := $(FLOW_DIR)/6_final.def flow/gds.py

.PHONY: irq-sources sim-irq irq-synth equivalence-irq equivalence-a1 equivalence-b1 check-equivalence-fault-a1 check-splice-faults check-irq-bench-faults a1 b1 check-base check-base-fault signoff-eco signoff-a1 signoff-b1 record-eco record-a1 record-b1 views-a1 views-b1 check-views-a1 check-views-b1 check-spares-a1 check-spares-b1 check-spares-faults-eco eco-reference-proofs
.PHONY: congestion-picture path-classes spare-picture check-spares check-spares-a check-spares-b check-spares-faults
.PHONY: all model synth floorplan place cts global-route route eco final picture check cell-mix-final signoff signoff-a signoff-b record record-a record-b views-a views-b check-views check-views-a check-views-b scan-sim xstate reset-sim sim clock-report equivalence early bench ci views revb check-revb clean FORCE

all: check equivalence picture final spare-picture revb check-revb check-spares views check-views \
    irq-sources irq-synth equivalence-irq check-splice-faults a1 b1 equivalence-a1 equivalence-b1 check-equivalence-fault-a1 check-spares-a1 check-spares-b1 views-a1 views-b1 check-views-a1 check-views-b1 \
    g1200-final g1200-picture g1200-spare-picture g1200-congestion-picture g1200-path-classes views-g1200 \
    check-spares-g1200

# REFERENCE MODEL
model:
	python3 model/check_model.py
	python3 model/gen_cases.py

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

synth: $(SYNTH_NETLIST)

# FLOORPLAN AND PLACEMENT
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(STAMPS)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(FLOW_DIR)
	NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/floorplan.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/3_place.def: $(STAMPS)/place.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/place.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/place.log

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def

# CLOCK TREE AND ROUTING
$(STAMPS)/cts.sha: $(FLOW_DIR)/3_place.def FORCE
	@$(STAMP) $@ $(CTS_INPUTS)

$(FLOW_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/cts.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/cts.log

$(STAMPS)/global_route.sha: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(GLOBAL_ROUTE_INPUTS)

$(FLOW_DIR)/5_1_grt.odb: $(STAMPS)/global_route.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/global_route.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/global_route.log

$(STAMPS)/route.sha: $(FLOW_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(FLOW_DIR)/5_route.odb: $(STAMPS)/route.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/route.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/route.log

# The ECO repairs what is left on extracted wires and routes the touched nets again.
$(STAMPS)/eco.sha: $(FLOW_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS)

$(FLOW_DIR)/5_2_eco.odb: $(STAMPS)/eco.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/eco.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/eco.log

$(STAMPS)/finish.sha: $(FLOW_DIR)/5_2_eco.odb FORCE
	@$(STAMP) $@ $(FINISH_INPUTS)

$(FLOW_DIR)/6_final.def: $(STAMPS)/finish.sha
	SDC=$(FUNC_SDC) FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/finish.log; exit 1; }
	scripts/check_constraints_log.sh $(FLOW_DIR)/finish.log

# The SRAM views have no layout, so their cells stay empty in the GDS.
$(STAMPS)/gds.sha: $(FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(GDS_INPUTS)

$(FLOW_DIR)/6_final.gds: $(STAMPS)/gds.sha
	python3 flow/gds.py $(FLOW_DIR)/6_final.def $@ --empty fakeram7_256x256 --empty fakeram_256x128 \
	    > $(FLOW_DIR)/gds.log 2>&1 || { cat $(FLOW_DIR)/gds.log; exit 1; }

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	DEF=$< IMAGE=$(FLOW_DIR)/6_final_full.png RESOLUTION=0.12 $(PICTURE) flow/picture.tcl \
	    > $(FLOW_DIR)/final_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final_picture.log; exit 1; }
	convert $(FLOW_DIR)/6_final_full.png -resize 1000x $@

# Revision A with its spare clusters ringed and numbered. The picture covers the die exactly, so that
# the list's places map to pixels.
SPARE_PICTURE_RESOLUTION := 0.12
# $(call spare_picture,LAYOUT FOLDER)
define spare_picture
	DEF=$(1)/6_final.def IMAGE=$(1)/6_final_die.png DIE_AREA=1 RESOLUTION=$(SPARE_PICTURE_RESOLUTION) \
	    $(PICTURE) flow/picture.tcl > $(1)/spare_picture.log 2>&1 || { tail -n 20 $(1)/spare_picture.log; exit 1; }
	python3 scripts/mark_spares.py $(1)/6_final_spares.txt --resolution $(SPARE_PICTURE_RESOLUTION) \
	    --die-height $$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(1)/6_final.def) > $(1)/spare_marks.txt
	convert $(1)/6_final_die.png -draw "$$(cat $(1)/spare_marks.txt)" -resize 1000x $(1)/spares_tmp.png
	mv $(1)/spares_tmp.png $(1)/6_final_spares.png
endef

$(FLOW_DIR)/6_final_spares.png: $(FLOW_DIR)/6_final.def flow/picture.tcl scripts/mark_spares.py
	$(call spare_picture,$(FLOW_DIR))

spare-picture: $(FLOW_DIR)/6_final_spares.png

# The global router's congested gcells drawn over the die after the clock tree. The map is the
# congestion report of the first global route, before repair on global routes.
$(FLOW_DIR)/5_1_congestion.png: $(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/4_cts.def flow/picture.tcl scripts/congestion_map.py
	DEF=$(FLOW_DIR)/4_cts.def IMAGE=$(FLOW_DIR)/4_cts_die.png DIE_AREA=1 RESOLUTION=$(SPARE_PICTURE_RESOLUTION) \
	    $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/congestion_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/congestion_picture.log; exit 1; }
	python3 scripts/congestion_map.py $(FLOW_DIR)/5_1_congestion.rpt --resolution $(SPARE_PICTURE_RESOLUTION) \
	    --die-height $$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(FLOW_DIR)/4_cts.def) > $(FLOW_DIR)/congestion_marks.txt
	convert $(FLOW_DIR)/4_cts_die.png -draw "$$(cat $(FLOW_DIR)/congestion_marks.txt)" -resize 1000x $(FLOW_DIR)/congestion_tmp.png
	mv $(FLOW_DIR)/congestion_tmp.png $@

congestion-picture: $(FLOW_DIR)/5_1_congestion.png

# Timing by path class (scripts/path_classes.tcl) after the clock tree, on global routes, after
# detailed routing and on the final database.
CLASS_DIR = $(FLOW_DIR)/classes
# $(call path_classes,DATABASE,PARASITICS,NAME)
define path_classes
	mkdir -p $(CLASS_DIR)
	ODB=$(FLOW_DIR)/$(1) SDC=$(FUNC_SDC) PARASITICS=$(2) SPEF_FAST=$(2) REPORT=$(CLASS_DIR)/$(3).txt \
	    $(LAYOUT) scripts/path_classes.tcl > $(CLASS_DIR)/$(3).log 2>&1 || { tail -n 20 $(CLASS_DIR)/$(3).log; exit 1; }
endef

path-classes: $(FLOW_DIR)/6_final.def scripts/path_classes.tcl
	$(call path_classes,4_cts.odb,placement,cts)
	$(call path_classes,5_1_grt.odb,global_route,grt)
	$(call path_classes,5_route.odb,$(FLOW_DIR)/5_route.spef,route)
	$(call path_classes,6_final.odb,$(FLOW_DIR)/6_final.spef,final)
	@for name in cts grt route final; do echo "== $$name"; sed -n '1,/^no endpoint/p' $(CLASS_DIR)/$$name.txt; done

cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_2_eco.odb
final: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

picture: $(FLOW_DIR)/3_place.png

# REVISION B
# An ECO on revision A's routed layout that moves the aggregated-volume port
# to the east end of the south edge. Revision A's scripts stay as they are.
REVB_DIR := build/revb
REVB_CONFIG := signoff/pisanite_cva_revb.toml
REVB_INPUTS := $(FLOW_DIR)/6_final.odb eco/revb.tcl constraints/func_revb.sdc constraints/scan_shift.sdc \
    flow/settings.tcl flow/spare_list.tcl

$(STAMPS)/revb.sha: $(FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(REVB_INPUTS)

$(REVB_DIR)/6_final.def: $(STAMPS)/revb.sha
	mkdir -p $(REVB_DIR)
	START_DIR=$(FLOW_DIR) REVB_DIR=$(REVB_DIR) REVB_SDC=constraints/func_revb.sdc \
	    $(LAYOUT) eco/revb.tcl > $(REVB_DIR)/eco.log 2>&1 \
	    || { tail -n 20 $(REVB_DIR)/eco.log; exit 1; }
	scripts/check_constraints_log.sh $(REVB_DIR)/eco.log

$(REVB_DIR)/6_final.gds: $(REVB_DIR)/6_final.def flow/gds.py
	python3 flow/gds.py $< $@ --empty fakeram7_256x256 --empty fakeram_256x128 \
	    > $(REVB_DIR)/gds.log 2>&1 || { cat $(REVB_DIR)/gds.log; exit 1; }

$(REVB_DIR)/6_final.png: $(REVB_DIR)/6_final.def flow/picture.tcl
	DEF=$< IMAGE=$(REVB_DIR)/6_final_full.png RESOLUTION=0.12 $(PICTURE) flow/picture.tcl \
	    > $(REVB_DIR)/picture.log 2>&1 || { tail -n 20 $(REVB_DIR)/picture.log; exit 1; }
	convert $(REVB_DIR)/6_final_full.png -resize 1000x $@

revb: $(REVB_DIR)/6_final.gds $(REVB_DIR)/6_final.png

check-revb: $(REVB_DIR)/6_final.def
	python3 scripts/check_revb.py $(FLOW_DIR)/6_final.def $(REVB_DIR)/6_final.def

# REVISIONS A1 AND B1
# IRQ_PENDING added to each revision's final layout in metal and vias alone. The script
# connects spare gates, the changed nets are routed in a copy where every other net is held as
# special wiring, and their wiring is spliced into the patched DEF and written into the connected
# database, whose DEF must then equal the spliced one.
A1_DIR := build/a1
B1_DIR := build/b1
A1_CONFIG := signoff/pisanite_cva_a1.toml
B1_CONFIG := signoff/pisanite_cva_b1.toml
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_CHANGE_INPUTS = $(IRQ_ECO)/eco.tcl $(IRQ_ECO)/gates.tcl scripts/eco_def.py flow/settings.tcl \
    flow/spare_list.tcl constraints/scan_shift.sdc

# $(call metal_change,START FOLDER,NEW FOLDER,SDC)
define metal_change
	mkdir -p $(2)
	STEP=connect START_DIR=$(1) ECO_DIR=$(2) $(LAYOUT) $(IRQ_ECO)/eco.tcl > $(2)/connect.log 2>&1 \
	    || { tail -n 20 $(2)/connect.log; exit 1; }
	python3 scripts/eco_def.py layers $(1)/6_final.def --lef $(TECH_LEF) --nets $(2)/changed_nets.txt \
	    > $(2)/base_layers.txt
	python3 scripts/eco_def.py hold $(2)/eco_connect.def --lef $(TECH_LEF) --nets $(2)/changed_nets.txt \
	    --out $(2)/eco_scratch.def
	STEP=route START_DIR=$(1) ECO_DIR=$(2) ROUTE_LAYERS=$$(awk '$$1 == "route" {print $$2}' $(2)/base_layers.txt) \
	    $(LAYOUT) $(IRQ_ECO)/eco.tcl > $(2)/route.log 2>&1 || { tail -n 20 $(2)/route.log; exit 1; }
	python3 scripts/eco_def.py splice $(2)/eco_connect.def --routed $(2)/eco_routed.def --lef $(TECH_LEF) \
	    --nets $(2)/changed_nets.txt --held $$(awk '$$1 == "held" {print $$2}' $(2)/base_layers.txt) \
	    --out $(2)/6_final.def --wiring $(2)/eco_wiring.txt
	STEP=finish START_DIR=$(1) ECO_DIR=$(2) ECO_SDC=$(3) $(LAYOUT) $(IRQ_ECO)/eco.tcl > $(2)/finish.log 2>&1 \
	    || { tail -n 20 $(2)/finish.log; exit 1; }
	scripts/check_constraints_log.sh $(2)/finish.log
	cmp $(2)/eco_check.def $(2)/6_final.def
	rm -f $(2)/eco_connect.def $(2)/eco_connect.odb $(2)/eco_scratch.def $(2)/eco_routed.def $(2)/eco_check.def
endef

$(STAMPS)/a1.sha: $(FLOW_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(FLOW_DIR)/6_final.def $(METAL_CHANGE_INPUTS) constraints/func.sdc

$(STAMPS)/b1.sha: $(REVB_DIR)/6_final.def FORCE
	@$(STAMP) $@ $(REVB_DIR)/6_final.def $(METAL_CHANGE_INPUTS) constraints/func_revb.sdc

$(A1_DIR)/6_final.def: $(STAMPS)/a1.sha
	$(call metal_change,$(FLOW_DIR),$(A1_DIR),constraints/func.sdc)

$(B1_DIR)/6_final.def: $(STAMPS)/b1.sha
	$(call metal_change,$(REVB_DIR),$(B1_DIR),constraints/func_revb.sdc)

$(A1_DIR)/6_final.gds $(B1_DIR)/6_final.gds: %/6_final.gds: %/6_final.def flow/gds.py
	python3 flow/gds.py $< $@ --empty fakeram7_256x256 --empty fakeram_256x128 \
	    > $(@D)/gds.log 2>&1 || { cat $(@D)/gds.log; exit 1; }

# The picture rings every spare cluster and marks the used spares.
$(A1_DIR)/6_final_spares.png $(B1_DIR)/6_final_spares.png: %/6_final_spares.png: %/6_final.def flow/picture.tcl scripts/mark_spares.py
	$(call spare_picture,$(@D))

a1: $(A1_DIR)/6_final.gds $(A1_DIR)/6_final_spares.png
b1: $(B1_DIR)/6_final.gds $(B1_DIR)/6_final_spares.png

# HAND-OFF VIEWS
# Liberty at each corner in a session of its own, the abstract LEF, the
# routed netlist, SPEF, SDC and GDS, for each revision. The views' SDC
# leaves out the driving cell, which the integrating design replaces with
# its own.
VIEW_DIR := build/views
VIEW_CORNERS := slow typical fast

$(VIEW_DIR)/revision_a/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/revision_b/views.sdc: constraints/func_revb.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/revision_a/pisanite_cva_%.lib: $(FLOW_DIR)/6_final.def $(VIEW_DIR)/revision_a/views.sdc flow/views.tcl flow/settings.tcl
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(@D)/views.sdc FLOW_DIR=$(FLOW_DIR) \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

$(VIEW_DIR)/revision_b/pisanite_cva_%.lib: $(REVB_DIR)/6_final.def $(VIEW_DIR)/revision_b/views.sdc flow/views.tcl flow/settings.tcl
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(@D)/views.sdc FLOW_DIR=$(REVB_DIR) \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

$(VIEW_DIR)/revision_a1/views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/revision_b1/views.sdc: constraints/func_revb.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/revision_a1/pisanite_cva_%.lib: $(A1_DIR)/6_final.def $(VIEW_DIR)/revision_a1/views.sdc flow/views.tcl flow/settings.tcl
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(@D)/views.sdc FLOW_DIR=$(A1_DIR) \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

$(VIEW_DIR)/revision_b1/pisanite_cva_%.lib: $(B1_DIR)/6_final.def $(VIEW_DIR)/revision_b1/views.sdc flow/views.tcl flow/settings.tcl
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(@D)/views.sdc FLOW_DIR=$(B1_DIR) \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

# $(call hand_off,VIEW FOLDER,LAYOUT FOLDER) copies the layout's files beside its views.
define hand_off
	cp $(2)/6_final.v $(1)/pisanite_cva.v
	cp $(2)/6_final.spef $(1)/pisanite_cva.spef
	cp $(2)/6_final.gds $(1)/pisanite_cva.gds
	cp $(2)/6_final_spares.txt $(1)/pisanite_cva_spares.txt
	test -s $(1)/pisanite_cva.lef && test -s $(1)/pisanite_cva.sdc
endef

views-a: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/revision_a/pisanite_cva_$(corner).lib) $(FLOW_DIR)/6_final.gds
	$(call hand_off,$(VIEW_DIR)/revision_a,$(FLOW_DIR))

views-b: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/revision_b/pisanite_cva_$(corner).lib) $(REVB_DIR)/6_final.gds
	$(call hand_off,$(VIEW_DIR)/revision_b,$(REVB_DIR))

views: views-a views-b views-a1 views-b1
	ls -l $(VIEW_DIR)/revision_a $(VIEW_DIR)/revision_b $(VIEW_DIR)/revision_a1 $(VIEW_DIR)/revision_b1

views-a1: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/revision_a1/pisanite_cva_$(corner).lib) $(A1_DIR)/6_final.gds
	$(call hand_off,$(VIEW_DIR)/revision_a1,$(A1_DIR))

views-b1: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/revision_b1/pisanite_cva_$(corner).lib) $(B1_DIR)/6_final.gds
	$(call hand_off,$(VIEW_DIR)/revision_b1,$(B1_DIR))

# VIEWS READ BACK
# Each revision's views are read back in fresh sessions and compared with
# its routed design: the LEF with the DEF, the Liberty pins with the
# netlist, and the models' checks and clock-to-output at SS and FF with the
# block's own timing. It builds nothing, so a missing view fails it.
VIEWS_CHECK_DIR ?= build/views_check

check-views-a:
	mkdir -p $(VIEWS_CHECK_DIR)/revision_a
	python3 scripts/check_views.py --layout "$(LAYOUT)" --work-dir $(VIEWS_CHECK_DIR)/revision_a \
	    --revision a $(VIEW_DIR)/revision_a $(FLOW_DIR) | tee $(VIEWS_CHECK_DIR)/revision_a/check.log

check-views-b:
	mkdir -p $(VIEWS_CHECK_DIR)/revision_b
	python3 scripts/check_views.py --layout "$(LAYOUT)" --work-dir $(VIEWS_CHECK_DIR)/revision_b \
	    --revision b $(VIEW_DIR)/revision_b $(REVB_DIR) | tee $(VIEWS_CHECK_DIR)/revision_b/check.log

check-views: check-views-a check-views-b check-views-a1 check-views-b1

check-views-a1:
	mkdir -p $(VIEWS_CHECK_DIR)/revision_a1
	python3 scripts/check_views.py --layout "$(LAYOUT)" --work-dir $(VIEWS_CHECK_DIR)/revision_a1 \
	    --revision a1 $(VIEW_DIR)/revision_a1 $(A1_DIR) | tee $(VIEWS_CHECK_DIR)/revision_a1/check.log

check-views-b1:
	mkdir -p $(VIEWS_CHECK_DIR)/revision_b1
	python3 scripts/check_views.py --layout "$(LAYOUT)" --work-dir $(VIEWS_CHECK_DIR)/revision_b1 \
	    --revision b1 $(VIEW_DIR)/revision_b1 $(B1_DIR) | tee $(VIEWS_CHECK_DIR)/revision_b1/check.log

# SPARE CELLS
# Each revision's final database against the plan that the placement stage wrote and against the list
# that its own final stage wrote; revision B also against revision A's list.
SPARE_PLAN := $(FLOW_DIR)/spare_plan.txt
SPARE_CHECK_DIR ?= build/spares
# $(call check_spares,NAME,DATABASE,REFERENCE LISTS[,GATE LIST]) runs the check once for each
# reference list. A metal-only change gives its gate list, whose spares must be those in use.
define check_spares
	mkdir -p $(SPARE_CHECK_DIR)
	@status=0; for reference in $(3); do \
	    log=$(SPARE_CHECK_DIR)/$(1)_$$(basename $$(dirname $$reference)).log; \
	    ODB=$(2) PLAN=$(SPARE_PLAN) REFERENCE=$$reference USED=$(4) $(LAYOUT) scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	    echo "$(1) against $$reference:"; grep -E '^(PASS|FAIL|INFO|SPARES|Error)' $$log; \
	    grep -q '^SPARES PASS' $$log || status=1; \
	done; exit $$status
endef

check-spares-a: $(FLOW_DIR)/6_final.def
	$(call check_spares,revision_a,$(FLOW_DIR)/6_final.odb,$(FLOW_DIR)/6_final_spares.txt)

check-spares-b: $(REVB_DIR)/6_final.def
	$(call check_spares,revision_b,$(REVB_DIR)/6_final.odb,$(REVB_DIR)/6_final_spares.txt $(FLOW_DIR)/6_final_spares.txt)

check-spares: check-spares-a check-spares-b

# A1 and B1 against their own lists and against the lists of the layouts they came from.
check-spares-a1: $(A1_DIR)/6_final.def
	$(call check_spares,revision_a1,$(A1_DIR)/6_final.odb,$(A1_DIR)/6_final_spares.txt $(FLOW_DIR)/6_final_spares.txt,$(IRQ_ECO)/gates.tcl)

check-spares-b1: $(B1_DIR)/6_final.def
	$(call check_spares,revision_b1,$(B1_DIR)/6_final.odb,$(B1_DIR)/6_final_spares.txt $(REVB_DIR)/6_final_spares.txt,$(IRQ_ECO)/gates.tcl)

# The check of a changed layout on bad inputs: an unused spare released, a used spare left off the
# list, an unused spare put on it. Each must fail on the line named beside it.
SPARE_FAULT_ECO_DIR := build/spare_faults_eco
check-spares-faults-eco: $(A1_DIR)/6_final.def
	mkdir -p $(SPARE_FAULT_ECO_DIR)
	ODB=$(A1_DIR)/6_final.odb USED=$(IRQ_ECO)/gates.tcl OUT_DIR=$(SPARE_FAULT_ECO_DIR) $(LAYOUT) scripts/spare_faults_eco.tcl \
	    > $(SPARE_FAULT_ECO_DIR)/faults.log 2>&1 || { tail -n 20 $(SPARE_FAULT_ECO_DIR)/faults.log; exit 1; }
	@status=0; for fault in touched.odb:$(IRQ_ECO)/gates.tcl:'every unused spare gate and tie cell is dont_touch' \
	        $(A1_DIR)/6_final.odb:$(SPARE_FAULT_ECO_DIR)/short.tcl:'the spares in use are exactly' \
	        $(A1_DIR)/6_final.odb:$(SPARE_FAULT_ECO_DIR)/long.tcl:'every pin of a used spare is connected'; do \
	    database=$${fault%%:*}; rest=$${fault#*:}; list=$${rest%%:*}; line=$${rest#*:}; \
	    [[ $$database == */* ]] || database=$(SPARE_FAULT_ECO_DIR)/$$database; \
	    log=$(SPARE_FAULT_ECO_DIR)/$$(basename $$database .odb)_$$(basename $$list .tcl).log; \
	    ODB=$$database PLAN=$(SPARE_PLAN) REFERENCE= USED=$$list $(LAYOUT) scripts/check_spares.tcl > $$log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && grep -q "^SPARES FAIL" $$log && grep -q "^FAIL  $$line" $$log; then \
	        echo "spare check failed on $$(basename $$database) with $$(basename $$list), as it should:"; grep '^FAIL' $$log; \
	    else \
	        echo "spare check did not fail on $$(basename $$database) with $$(basename $$list) (exit $$code)"; status=1; \
	    fi; \
	done; exit $$status

# The check on bad databases: one spare removed, one moved, one input joined to a functional net.
# Each must fail on the line named beside it.
SPARE_FAULT_DIR := build/spare_faults
check-spares-faults: $(FLOW_DIR)/6_final.def
	mkdir -p $(SPARE_FAULT_DIR)
	ODB=$(FLOW_DIR)/6_final.odb OUT_DIR=$(SPARE_FAULT_DIR) $(LAYOUT) scripts/spare_faults.tcl \
	    > $(SPARE_FAULT_DIR)/faults.log 2>&1 || { tail -n 20 $(SPARE_FAULT_DIR)/faults.log; exit 1; }
	@status=0; for fault in removed:'every planned spare is in the database' moved:'every spare at its planned place' \
	        joined:'every tied spare input is on a tie net of its own cluster'; do \
	    name=$${fault%%:*}; line=$${fault#*:}; \
	    ODB=$(SPARE_FAULT_DIR)/$$name.odb PLAN=$(SPARE_PLAN) REFERENCE= $(LAYOUT) scripts/check_spares.tcl \
	        > $(SPARE_FAULT_DIR)/$$name.log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && grep -q "^SPARES FAIL" $(SPARE_FAULT_DIR)/$$name.log \
	            && grep -q "^FAIL  $$line" $(SPARE_FAULT_DIR)/$$name.log; then \
	        echo "spare check failed on the $$name spare, as it should:"; grep '^FAIL' $(SPARE_FAULT_DIR)/$$name.log; \
	    else \
	        echo "spare check did not fail on the $$name spare (exit $$code)"; status=1; \
	    fi; \
	done; exit $$status

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Standard cells show only at about 0.12 um a pixel, so the picture is
# drawn at that scale and then reduced.
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	DEF=$< IMAGE=$(FLOW_DIR)/3_place_full.png RESOLUTION=0.12 $(PICTURE) flow/picture.tcl \
	    > $(FLOW_DIR)/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/3_place_full.png -resize 1000x $@

# OWN CHECKS OF THE PLACED DESIGN
check: $(FLOW_DIR)/3_place.def
	DEF=$< $(LAYOUT) scripts/check_floorplan.tcl | tee $(FLOW_DIR)/check_floorplan.log
	DEF=$< $(LAYOUT) scripts/cell_mix.tcl | tee $(FLOW_DIR)/cell_mix.log

cell-mix-final: $(FLOW_DIR)/6_final.def
	DEF=$< $(LAYOUT) scripts/cell_mix.tcl | tee $(FLOW_DIR)/cell_mix_final.log

# SCAN SHIFT SIMULATION
# The chain lengths come from the stitch's chain file, held to the netlist.
SCAN_DIR := build/scan_sim
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
TAP_CELL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_FILES = tb/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(TAP_CELL_MODEL) $(wildcard tb/models/*.v)

scan-sim: $(FLOW_DIR)/3_place.def $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) > $(SCAN_DIR)/chains.f
	$(call simulate_netlist,scan_shift_tb,$(SCAN_FILES) -f $(SCAN_DIR)/chains.f) > $(SCAN_DIR)/sim.log 2>&1; \
	    status=$$?; tail -n 12 $(SCAN_DIR)/sim.log; [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# FOUR-STATE RESET CHECK
XSTATE_DIR := build/xstate
XSTATE_RTL ?= $(RTL_FILES)

xstate:
	mkdir -p $(XSTATE_DIR)
	$(call simulate_rtl,xstate_tb,tb/xstate_tb.sv $(XSTATE_RTL) $(wildcard tb/models/*.v)) > $(XSTATE_DIR)/sim.log 2>&1; \
	    status=$$?; tail -n 12 $(XSTATE_DIR)/sim.log; [ $$status -eq 0 ] && grep -q '^XSTATE PASS' $(XSTATE_DIR)/sim.log

# RESET SYNCHRONIZER
# Drops the reset pin at many points inside the clock period and checks
# that both reset outputs change only at clock edges.
RESET_SIM_DIR := build/reset_sim
RESET_SYNC_RTL ?= rtl/cva_reset_sync.v

reset-sim:
	mkdir -p $(RESET_SIM_DIR)
	$(call simulate_rtl,reset_sync_tb,tb/reset_sync_tb.sv $(RESET_SYNC_RTL)) > $(RESET_SIM_DIR)/sim.log 2>&1; \
	    status=$$?; tail -n 3 $(RESET_SIM_DIR)/sim.log; [ $$status -eq 0 ] && grep -q '^RESET SYNC PASS' $(RESET_SIM_DIR)/sim.log \
	    && ! grep -q '^RESET SYNC FAIL' $(RESET_SIM_DIR)/sim.log

# BENCH RUNS IN THE SIMULATOR
# Every run of the bench entry in design.json, at the first clock's period,
# in the four-state simulator and outside sign-off.
SIM_DIR := build/sim
BENCH_FILES = tb/pisanite_cva_tb.sv $(RTL_FILES) $(wildcard tb/models/*.v)
DESIGN_JSON ?= design.json
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
    for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

sim:
	mkdir -p $(SIM_DIR)
	@passed=0; failed=0; for run in $(BENCH_RUNS); do \
	    plusargs="$$(echo $$run | tr , ' ') +period_ns=$(BENCH_PERIOD)"; \
	    log=$(SIM_DIR)/$$(echo $$run | tr -d + | tr =, -_).log; \
	    $(call simulate_rtl,pisanite_cva_tb,$(BENCH_FILES) $$plusargs) > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        echo "PASS $$plusargs"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$plusargs (see $$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; echo "sim: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# CLOCK TREE REPORT
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb
CLOCK_REPORT_DIR ?= build/clock_report

clock-report: $(CLOCK_DB)
	mkdir -p $(CLOCK_REPORT_DIR)
	ODB=$< SDC=$(FUNC_SDC) $(LAYOUT) scripts/clock_report.tcl > $(CLOCK_REPORT_DIR)/clock_report.log 2>&1; \
	    status=$$?; grep -v '^read \|^\[INFO\|^\[WARNING STA-11[24]' $(CLOCK_REPORT_DIR)/clock_report.log; \
	    [ $$status -eq 0 ] && grep -q '^CLOCK REPORT PASS' $(CLOCK_REPORT_DIR)/clock_report.log

# EQUIVALENCE OF THE SYNTHESIZED NETLIST
equivalence: $(SYNTH_NETLIST)
	$(run_equivalence)

# METAL-ONLY CHANGE: IRQ_PENDING (REVISIONS A1 AND B1)
# The change's RTL and bench are patches in eco/irq_pending, applied here to
# copies under build/irq_pending. The patches must apply exactly, without
# offset or fuzz, so that a change to the frozen sources stops the build.
# patch refuses a path through a symbolic link, so it writes to the real one.
IRQ_ECO := eco/irq_pending
IRQ_DIR := build/irq_pending
IRQ_DESIGN := $(IRQ_ECO)/design.json
IRQ_RTL := $(IRQ_DIR)/rtl/cva_axi_regs.v
IRQ_TB := $(IRQ_DIR)/tb/pisanite_cva_tb.sv
IRQ_RTL_FILES := $(sort $(filter-out rtl/cva_axi_regs.v,$(RTL_FILES)) $(IRQ_RTL))
# $(call apply_patch,ORIGINAL,PATCH,COPY)
define apply_patch
	mkdir -p $(dir $(3))
	rm -f $(3)
	patch --fuzz=0 --no-backup-if-mismatch --reject-file=- -o "$$(realpath -m $(3))" $(1) $(2) > $(3).log 2>&1 \
	    || { cat $(3).log; rm -f $(3); exit 1; }
	! grep -q -i 'offset\|fuzz' $(3).log || { cat $(3).log; rm -f $(3); exit 1; }
endef

$(IRQ_RTL): rtl/cva_axi_regs.v $(IRQ_ECO)/rtl.patch
	$(call apply_patch,rtl/cva_axi_regs.v,$(IRQ_ECO)/rtl.patch,$@)

$(IRQ_TB): tb/pisanite_cva_tb.sv $(IRQ_ECO)/tb.patch
	$(call apply_patch,tb/pisanite_cva_tb.sv,$(IRQ_ECO)/tb.patch,$@)

irq-sources: $(IRQ_RTL) $(IRQ_TB)

# The patched RTL synthesized as the frozen RTL was. Synthesis builds the multipliers of a new
# run in another form than those of revision A, which the patched layouts keep, so the reference
# of A1 and B1 is spliced: revision A's netlist, with the next-state cones of the register file's
# registers (the only ones that the patch changes) taken from this synthesis.
IRQ_SYNTH_DIR := $(IRQ_DIR)/synth
IRQ_SYNTH_NETLIST := $(IRQ_SYNTH_DIR)/pisanite_cva.v
IRQ_REFERENCE_DIR := $(IRQ_DIR)/reference
IRQ_REFERENCE := $(IRQ_REFERENCE_DIR)/pisanite_cva.v
IRQ_SPLICED_REGISTERS := u_regs.*

$(STAMPS)/irq_synth.sha: $(IRQ_RTL) FORCE
	@$(STAMP) $@ tools/synth.tcl constraints/func.sdc $(IRQ_RTL_FILES)

$(IRQ_SYNTH_NETLIST): $(STAMPS)/irq_synth.sha
	mkdir -p $(IRQ_SYNTH_DIR)
	rm -f $@
	$(call synthesize_files,$(IRQ_SYNTH_DIR),$(IRQ_RTL_FILES)) > $(IRQ_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(IRQ_SYNTH_DIR)/synth.log; exit 1; }

$(IRQ_REFERENCE): $(SYNTH_NETLIST) $(IRQ_SYNTH_NETLIST) scripts/splice_cones.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/splice_cones.py $(addprefix --lib ,$(CELL_MODEL_LIBS) $(MACRO_LIBS)) \
	    --register '$(IRQ_SPLICED_REGISTERS)' $(SYNTH_NETLIST) $(IRQ_SYNTH_NETLIST) $@ > $(@D)/splice.log 2>&1 \
	    || { cat $(@D)/splice.log; rm -f $@; exit 1; }

irq-synth: $(IRQ_SYNTH_NETLIST) $(IRQ_REFERENCE)

# The spliced reference proved equal to the patched RTL, as revision A's netlist is to the frozen RTL
# (the equivalence target), with revision A's synthesis stages as hints.
equivalence-irq: $(IRQ_REFERENCE) $(IRQ_RTL)
	$(MAKE) equivalence EQUIV_DIR=build/equiv_irq EQUIV_NETLIST=$(IRQ_REFERENCE) \
	    EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_RTL_FILES="$(IRQ_RTL_FILES)"

# The final netlists of A1 and B1 proved equal to the patched RTL, with the patched synthesis's stages
# as hints: with revision A's, the search found no relation between the register file's registers and
# gave no answer. The bad input is A1's netlist against the frozen RTL, where a difference must be found.
equivalence-a1 equivalence-b1: equivalence-%: $(IRQ_SYNTH_NETLIST) $(IRQ_RTL) build/%/6_final.def
	$(MAKE) equivalence EQUIV_DIR=build/equiv_$* EQUIV_NETLIST=build/$*/6_final.v EQUIV_REMOVED_PORTS=scan_out \
	    EQUIV_STAGES=$(IRQ_SYNTH_DIR)/stages EQUIV_RTL_FILES="$(IRQ_RTL_FILES)"

EQUIV_FAULT_DIR := build/equiv_a1_frozen
EQUIV_FAULT_NETLIST ?= $(A1_DIR)/6_final.v
check-equivalence-fault-a1: $(A1_DIR)/6_final.def
	@$(MAKE) equivalence EQUIV_DIR=$(EQUIV_FAULT_DIR) EQUIV_NETLIST=$(EQUIV_FAULT_NETLIST) EQUIV_REMOVED_PORTS=scan_out \
	    > $(EQUIV_FAULT_DIR).log 2>&1; \
	status=$$(cat $(EQUIV_FAULT_DIR)/exit_status 2>/dev/null); \
	if [ "$$status" = "$(EQUIV_DIFFERENCE_STATUS)" ]; then \
	    echo "$(EQUIV_FAULT_NETLIST) against the frozen RTL: a difference was found, as it should be"; \
	else \
	    echo "$(EQUIV_FAULT_NETLIST) against the frozen RTL: no difference found (status '$$status'), where one must be"; \
	    tail -n 5 $(EQUIV_FAULT_DIR).log; exit 1; \
	fi

# The splice on bad inputs: a register pattern that matches nothing, and a changed netlist that has
# lost a register of the base. Each must stop with its error and leave no netlist.
SPLICE_FAULT_DIR := $(IRQ_DIR)/splice_faults
check-splice-faults: $(SYNTH_NETLIST) $(IRQ_SYNTH_NETLIST)
	rm -rf $(SPLICE_FAULT_DIR)
	mkdir -p $(SPLICE_FAULT_DIR)
	awk '/^  DFFHQNx1_ASAP7_75t_R .u_regs.s_axi_rdata.1.\$$_DFFE_PP_  \($$/ {skip=1} !skip {print} skip && /^  \);$$/ {skip=0}' \
	    $(IRQ_SYNTH_NETLIST) > $(SPLICE_FAULT_DIR)/changed_lost_register.v
	! cmp -s $(IRQ_SYNTH_NETLIST) $(SPLICE_FAULT_DIR)/changed_lost_register.v
	@status=0; for case in "no_match:u_none.*:$(IRQ_SYNTH_NETLIST):matches no register" \
	        "lost_register:u_regs.*:$(SPLICE_FAULT_DIR)/changed_lost_register.v:registers or macros differ"; do \
	    name=$${case%%:*}; rest=$${case#*:}; pattern=$${rest%%:*}; rest=$${rest#*:}; changed=$${rest%%:*}; \
	    expected=$${rest#*:}; out=$(SPLICE_FAULT_DIR)/$$name.v; \
	    python3 scripts/splice_cones.py $(addprefix --lib ,$(CELL_MODEL_LIBS) $(MACRO_LIBS)) --register "$$pattern" \
	        $(SYNTH_NETLIST) $$changed $$out > $(SPLICE_FAULT_DIR)/$$name.log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && [ ! -e $$out ] && grep -q "$$expected" $(SPLICE_FAULT_DIR)/$$name.log; then \
	        echo "splice on $$name failed, as it should: $$(cat $(SPLICE_FAULT_DIR)/$$name.log)"; \
	    else \
	        echo "splice on $$name did not fail as it should (exit $$code)"; cat $(SPLICE_FAULT_DIR)/$$name.log; status=1; \
	    fi; \
	done; exit $$status

# Every bench run of the change's design file on the patched RTL.
sim-irq: $(IRQ_RTL) $(IRQ_TB)
	$(MAKE) sim SIM_DIR=$(IRQ_DIR)/sim DESIGN_JSON=$(IRQ_DESIGN) \
	    BENCH_FILES="$(IRQ_TB) $(IRQ_RTL_FILES) $(wildcard tb/models/*.v)"

# The benches on the wrong RTL: the patched bench on the frozen RTL and the frozen bench on the patched
# RTL must each fail their register test.
check-irq-bench-faults: $(IRQ_RTL) $(IRQ_TB)
	mkdir -p $(IRQ_DIR)/bench_faults
	@status=0; for pair in patched_bench:"$(IRQ_TB) $(RTL_FILES)" frozen_bench:"tb/pisanite_cva_tb.sv $(IRQ_RTL_FILES)"; do \
	    name=$${pair%%:*}; files=$${pair#*:}; log=$(IRQ_DIR)/bench_faults/$$name.log; \
	    $(call simulate_rtl,pisanite_cva_tb,$$files $(wildcard tb/models/*.v) +test=registers +period_ns=$(BENCH_PERIOD)) \
	        > $$log 2>&1; code=$$?; \
	    if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$log; then \
	        echo "$$name on the other RTL failed, as it should:"; grep -m 2 'FAIL' $$log; \
	    else \
	        echo "$$name on the other RTL did not fail (exit $$code)"; status=1; \
	    fi; \
	done; exit $$status

# 1.2 GHZ GRADE
# Revision A's RTL, pins and outline implemented again for a 1.2 GHz core clock: the stages above
# with the grade's constraints, folders and settings file. g1200-STAGE makes STAGE of the grade.
G1200_DIR := build/g1200
G1200_CONFIG := signoff/pisanite_cva_1200.toml
G1200_SDC := constraints/func_1200.sdc
G1200_SYNTH_VT := RVT LVT
G1200_VARS = FLOW_DIR=$(G1200_DIR) SYNTH_DIR=$(G1200_DIR)/synth STAMPS=$(STAMPS)/g1200 FUNC_SDC=$(G1200_SDC) \
    FLOW_SETTINGS="flow/settings.tcl flow/grade_1200.tcl" FLOW_GRADE=1200 SYNTH_VT="$(G1200_SYNTH_VT)"
G1200_STAGES := synth floorplan place cts global-route route eco final picture check cell-mix-final spare-picture \
    congestion-picture path-classes

$(addprefix g1200-,$(G1200_STAGES)):
	$(MAKE) $(patsubst g1200-%,%,$@) $(G1200_VARS)

g1200: g1200-final

.PHONY: g1200 $(addprefix g1200-,$(G1200_STAGES)) views-g1200 check-views-g1200 check-spares-g1200 \
    own-checks-g1200 signoff-g1200 signoff-1200 record-1200

# Views of the grade, as revision A's, from its own constraints.
$(VIEW_DIR)/grade_1200/views.sdc: $(G1200_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/grade_1200/pisanite_cva_%.lib: $(VIEW_DIR)/grade_1200/views.sdc flow/views.tcl flow/settings.tcl \
        flow/grade_1200.tcl $(G1200_DIR)/6_final.def
	VIEW_CORNER=$* VIEW_DIR=$(@D) VIEW_SDC=$(@D)/views.sdc FLOW_DIR=$(G1200_DIR) FLOW_GRADE=1200 \
	    $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -n 20 $(@D)/views_$*.log; exit 1; }

views-g1200: g1200-final
	$(MAKE) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/grade_1200/pisanite_cva_$(corner).lib)
	$(call hand_off,$(VIEW_DIR)/grade_1200,$(G1200_DIR))

check-views-g1200:
	mkdir -p $(VIEWS_CHECK_DIR)/grade_1200
	python3 scripts/check_views.py --layout "$(LAYOUT)" --work-dir $(VIEWS_CHECK_DIR)/grade_1200 \
	    --revision g1200 $(VIEW_DIR)/grade_1200 $(G1200_DIR) | tee $(VIEWS_CHECK_DIR)/grade_1200/check.log

# The grade's spares against the plan that its own placement wrote.
check-spares-g1200: SPARE_PLAN = $(G1200_DIR)/spare_plan.txt
check-spares-g1200: g1200-final
	$(call check_spares,grade_1200,$(G1200_DIR)/6_final.odb,$(G1200_DIR)/6_final_spares.txt)

# The grade's own checks: floorplan and cell mix at placement, cell mix on the final DEF, scan shift
# through every chain of the final netlist, the four-state run, the clock report, the spare check,
# the pictures, the views and their read-back. Every step runs even when one before it fails.
own-checks-g1200: g1200-final
	status=0; \
	$(MAKE) g1200-check || status=1; \
	$(MAKE) g1200-cell-mix-final || status=1; \
	$(MAKE) $(CELL_MODELS) || status=1; \
	$(MAKE) scan-sim $(G1200_VARS) SCAN_NETLIST=$(G1200_DIR)/6_final.v SCAN_DIR=build/scan_sim_g1200 || status=1; \
	$(MAKE) xstate XSTATE_DIR=build/xstate_g1200 || status=1; \
	$(MAKE) clock-report $(G1200_VARS) CLOCK_DB=$(G1200_DIR)/6_final.odb CLOCK_REPORT_DIR=build/clock_report_g1200 || status=1; \
	$(MAKE) check-spares-g1200 || status=1; \
	$(MAKE) g1200-spare-picture g1200-congestion-picture g1200-path-classes || status=1; \
	$(MAKE) views-g1200 || status=1; \
	$(MAKE) check-views-g1200 || status=1; \
	exit $$status

# The grade signed off alone on the machine, so that its checks get every core.
SIGNOFF_1200_JOBS := 10

signoff-g1200: g1200-final
	{ status=0; \
	$(MAKE) own-checks-g1200 || status=1; \
	signoff run -j $(SIGNOFF_1200_JOBS) $(SIGNOFF_FLAGS) $(G1200_CONFIG) || status=1; \
	echo "1.2 GHz grade own checks and sign-off: exit $$status"; exit $$status; } 2>&1 | sed -u 's/^/[G] /'

# The grade's release call: A, B, A1 and B1 rebuilt and equal to their recorded layouts while the grade is
# built beside them, the digest check on its bad inputs, then the grade's own checks and its
# sign-off alone.
signoff-1200:
	$(MAKE) -j 2 check-base g1200-final
	{ $(MAKE) check-base-fault; } 2>&1 | sed -u 's/^/[G] /'
	$(MAKE) signoff-g1200

record-1200: g1200-final
	signoff run -j $(SIGNOFF_1200_JOBS) --record $(G1200_CONFIG) --out build/signoff/record_g1200 2>&1 | sed -u 's/^/[G] /'

# SIGN-OFF
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench

ci:
	scripts/ci_checks.sh

# WHOLE SIGN-OFF
# Every layout is built first and held to its recorded digests (check-base), and A1's and B1's
# reference netlist is proved equal to the patched RTL with its bad inputs (eco-reference-proofs),
# ahead of their sign-off runs. Then the five configurations run side by side, each with its own
# checks, its views and the sign-off command at the release bars, each pinned to SIGNOFF_ALL_JOBS
# parallel checks, fifteen in all on a machine of 15 cores. Every step runs even when one before it
# fails, any failed step fails the call, and each line of a configuration's output is marked with it.
# The call takes about two and a half hours. signoff-eco and signoff-1200 are the release calls of A1
# and B1 and of the grade alone, whose pairs of sign-off runs take SIGNOFF_JOBS each.
SIGNOFF_JOBS := 7
SIGNOFF_ALL_JOBS := 3
SIGNOFF_FLAGS ?= --release

signoff: final
	status=0; \
	$(MAKE) check-base || status=1; \
	{ $(MAKE) eco-reference-proofs; } 2>&1 | sed -u 's/^/[A1 B1] /'; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(MAKE) irq-sources irq-synth g1200-final $(CELL_MODELS) || status=1; \
	$(MAKE) -k -j 5 signoff-a signoff-b signoff-a1 signoff-b1 signoff-g1200 \
	    SIGNOFF_JOBS=$(SIGNOFF_ALL_JOBS) SIGNOFF_1200_JOBS=$(SIGNOFF_ALL_JOBS) || status=1; \
	echo "whole sign-off: exit $$status"; exit $$status

signoff-a: final
	{ status=0; \
	$(MAKE) check || status=1; \
	$(MAKE) cell-mix-final || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) xstate || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) check-spares-a || status=1; \
	$(MAKE) check-spares-faults || status=1; \
	$(MAKE) spare-picture || status=1; \
	$(MAKE) views-a || status=1; \
	$(MAKE) check-views-a || status=1; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) || status=1; \
	echo "revision A own checks and sign-off: exit $$status"; exit $$status; } 2>&1 | sed -u 's/^/[A] /'

signoff-b: final
	{ status=0; \
	$(MAKE) revb check-revb || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(REVB_DIR)/6_final.v SCAN_DIR=build/scan_sim_revb || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(REVB_DIR)/6_final.odb CLOCK_REPORT_DIR=build/clock_report_revb || status=1; \
	$(MAKE) check-spares-b || status=1; \
	$(MAKE) views-b || status=1; \
	$(MAKE) check-views-b || status=1; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(REVB_CONFIG) || status=1; \
	echo "revision B own checks and sign-off: exit $$status"; exit $$status; } 2>&1 | sed -u 's/^/[B] /'

# RECORDED LAYOUTS
# A and B are rebuilt and must equal the layouts that the record runs signed off, and so must A1 and
# B1: the final database and DEF of each. A's and B's are also the metal-only change's start. The
# digests of releases 1.1 and 1.2 stay in runs/ with their run records.
BASE_DIGESTS := runs/digests_ab.sha256
ECO_DIGESTS := runs/digests_a1b1.sha256

check-base: final revb
	sha256sum --check --strict $(BASE_DIGESTS)
	$(MAKE) a1 b1
	sha256sum --check --strict $(ECO_DIGESTS)

# The digest check on bad inputs: A1's layout in place of A's, and A1's DEF with one line added. Both
# digest lists must fail on exactly those three files and pass the other five.
BASE_FAULT_DIR := build/base_fault
check-base-fault: $(A1_DIR)/6_final.def $(B1_DIR)/6_final.def $(REVB_DIR)/6_final.def
	rm -rf $(BASE_FAULT_DIR)
	mkdir -p $(foreach folder,flow revb a1 b1,$(BASE_FAULT_DIR)/build/$(folder))
	sed 's| build/| $(BASE_FAULT_DIR)/build/|' $(BASE_DIGESTS) $(ECO_DIGESTS) > $(BASE_FAULT_DIR)/digests.sha256
	cp $(A1_DIR)/6_final.odb $(A1_DIR)/6_final.def $(BASE_FAULT_DIR)/build/flow/
	cp $(REVB_DIR)/6_final.odb $(REVB_DIR)/6_final.def $(BASE_FAULT_DIR)/build/revb/
	cp $(A1_DIR)/6_final.odb $(A1_DIR)/6_final.def $(BASE_FAULT_DIR)/build/a1/
	echo "# changed" >> $(BASE_FAULT_DIR)/build/a1/6_final.def
	cp $(B1_DIR)/6_final.odb $(B1_DIR)/6_final.def $(BASE_FAULT_DIR)/build/b1/
	@sha256sum --check --strict $(BASE_FAULT_DIR)/digests.sha256 > $(BASE_FAULT_DIR)/check.log 2>&1; code=$$?; 	failed=$$(grep -c ': FAILED$$' $(BASE_FAULT_DIR)/check.log); passed=$$(grep -c ': OK$$' $(BASE_FAULT_DIR)/check.log); 	if [ $$code -ne 0 ] && [ $$failed -eq 3 ] && [ $$passed -eq 5 ] \
	        && grep -q 'build/flow/6_final.odb: FAILED' $(BASE_FAULT_DIR)/check.log \
	        && grep -q 'build/flow/6_final.def: FAILED' $(BASE_FAULT_DIR)/check.log \
	        && grep -q 'build/a1/6_final.def: FAILED' $(BASE_FAULT_DIR)/check.log; then \
	    echo "the digest check failed on A1's layout in A's place and on a changed A1 DEF, as it should:"; \
	    grep FAILED $(BASE_FAULT_DIR)/check.log; \
	else \
	    echo "the digest check did not fail as it should (exit $$code, $$failed failed, $$passed passed)"; \
	    cat $(BASE_FAULT_DIR)/check.log; exit 1; \
	fi

# METAL-ONLY CHANGE SIGN-OFF
# Then A1 and B1 run side by side, each with its own checks, its views and the sign-off command.
signoff-eco: check-base
	$(MAKE) irq-sources irq-synth a1 b1 eco-reference-proofs $(CELL_MODELS)
	$(MAKE) -j 2 signoff-a1 signoff-b1

# The proofs of A1's and B1's reference netlist and their bad inputs, every one run even when one
# before it fails: the reference against the patched RTL, the splice on its bad inputs, A1's and B1's
# final netlists against the patched RTL, and A1's netlist against the frozen RTL.
ECO_REFERENCE_PROOFS := equivalence-irq check-splice-faults equivalence-a1 equivalence-b1 check-equivalence-fault-a1

eco-reference-proofs: a1 b1
	@status=0; for step in $(ECO_REFERENCE_PROOFS); do \
	    echo "== $$step"; $(MAKE) --no-print-directory $$step || { echo "== $$step failed"; status=1; }; \
	done; echo "reference proofs of A1 and B1: exit $$status"; exit $$status

signoff-a1: final irq-sources irq-synth
	{ status=0; \
	$(MAKE) a1 || status=1; \
	DEF=$(A1_DIR)/6_final.def $(LAYOUT) scripts/cell_mix.tcl | tee $(A1_DIR)/cell_mix_final.log || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(A1_DIR)/6_final.v SCAN_DIR=build/scan_sim_a1 || status=1; \
	$(MAKE) xstate XSTATE_DIR=build/xstate_a1 XSTATE_RTL="$(IRQ_RTL_FILES)" || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(A1_DIR)/6_final.odb CLOCK_REPORT_DIR=build/clock_report_a1 || status=1; \
	$(MAKE) check-spares-a1 || status=1; \
	$(MAKE) check-spares-faults-eco || status=1; \
	$(MAKE) check-base-fault || status=1; \
	$(MAKE) views-a1 || status=1; \
	$(MAKE) check-views-a1 || status=1; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(A1_CONFIG) || status=1; \
	echo "revision A1 own checks and sign-off: exit $$status"; exit $$status; } 2>&1 | sed -u 's/^/[A1] /'

signoff-b1: final revb irq-sources irq-synth
	{ status=0; \
	$(MAKE) b1 || status=1; \
	DEF=$(B1_DIR)/6_final.def $(LAYOUT) scripts/cell_mix.tcl | tee $(B1_DIR)/cell_mix_final.log || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(B1_DIR)/6_final.v SCAN_DIR=build/scan_sim_b1 || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(B1_DIR)/6_final.odb CLOCK_REPORT_DIR=build/clock_report_b1 || status=1; \
	$(MAKE) check-spares-b1 || status=1; \
	$(MAKE) views-b1 || status=1; \
	$(MAKE) check-views-b1 || status=1; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(B1_CONFIG) || status=1; \
	echo "revision B1 own checks and sign-off: exit $$status"; exit $$status; } 2>&1 | sed -u 's/^/[B1] /'

# RECORD
# A release run compares its figures with runs/signoff.csv, and the
# sign-off command writes that file only in a whole run of its own. This
# renews it for both revisions from the layouts as built, at the release
# run's parallelism, so that both take about the same time.
RECORD_JOBS := $(SIGNOFF_JOBS)

record: final revb
	$(MAKE) -j 2 record-a record-b

record-a: final
	signoff run -j $(RECORD_JOBS) --record $(SIGNOFF_CONFIG) --out build/signoff/record_a 2>&1 | sed -u 's/^/[A] /'

record-b: final revb
	signoff run -j $(RECORD_JOBS) --record $(REVB_CONFIG) --out build/signoff/record_b 2>&1 | sed -u 's/^/[B] /'

record-eco: a1 b1 irq-sources irq-synth
	$(MAKE) -j 2 record-a1 record-b1

record-a1: a1
	signoff run -j $(RECORD_JOBS) --record $(A1_CONFIG) --out build/signoff/record_a1 2>&1 | sed -u 's/^/[A1] /'

record-b1: b1
	signoff run -j $(RECORD_JOBS) --record $(B1_CONFIG) --out build/signoff/record_b1 2>&1 | sed -u 's/^/[B1] /'

clean:
	rm -rf build/synth build/flow build/revb build/a1 build/b1 build/irq_pending build/views $(EQUIV_DIR) build/signoff $(SPARE_CHECK_DIR) $(SPARE_FAULT_DIR) $(STAMPS)
