# ------------------------------------------------------------------
# complex.mk   Network complex synthesis and placement rules
# ------------------------------------------------------------------
COMPLEX_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMPLEX_ROOT     := $(abspath $(COMPLEX_DIR)/../..)
COMPLEX_COMMON   := $(COMPLEX_ROOT)/flow/common
COMPLEX_BUILD    ?= $(COMPLEX_ROOT)/build/complex
COMPLEX_THREADS  := 4
COMPLEX_STAMP    := $(COMPLEX_COMMON)/stamp.sh

# ------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------
COMPLEX_PLATFORM := $(FLOW_HOME)/platforms/asap7
COMPLEX_NLDM     := $(COMPLEX_PLATFORM)/lib/NLDM
COMPLEX_VT       := LVT RVT SLVT
COMPLEX_CELLS_SS := $(foreach vt,$(COMPLEX_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                      $(wildcard $(COMPLEX_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
# The kit holds a second RVT SIMPLE set at FF (250407); the platform's own
# list, and so this one, keeps the 211120 set of the other corners.
COMPLEX_CELLS_FF := $(filter-out %_250407.lib.gz,\
                      $(foreach vt,$(COMPLEX_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                      $(wildcard $(COMPLEX_NLDM)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))

COMPLEX_CELLS_TT := $(foreach vt,$(COMPLEX_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                      $(wildcard $(COMPLEX_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# ------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------
# The tile's LEF and one Liberty a corner, each corner in a session of its
# own. Synthesis and placement, which CI runs, take the views of the placed
# tile. The clock tree and every later stage take those of the routed tile
# with its extracted SPEF, and so does sign-off.
COMPLEX_PLACED_VIEWS ?= $(COMPLEX_BUILD)/views_placed
COMPLEX_TILE_PLACED  ?= $(COMPLEX_ROOT)/build/tile/3_3_detail.odb
COMPLEX_VIEWS        ?= $(COMPLEX_BUILD)/views
COMPLEX_TILE_ODB     ?= $(COMPLEX_ROOT)/build/tile/6_final.odb
COMPLEX_TILE_SPEF    ?= $(COMPLEX_ROOT)/build/tile/6_final.spef

# The views are written from the tile's flow SDC. The functional SDC gives
# the same arcs, SI checks included, because the kit's SDFH setup check on
# SI is not conditioned on SE; it only drops the scan_en arcs, which the
# complex's flow SDC times into the tiles.
COMPLEX_TILE_SDC := $(COMPLEX_ROOT)/flow/tile/router_tile.flow.sdc $(COMPLEX_ROOT)/flow/tile/router_tile.func.sdc

# The slow and typical views' setup constraints take this transition at
# every data input (views.tcl), and the abstract leaves a band of this
# width free on M4 to M6 along the tile's edges, with the tile's own metal
# there added at global route (abstract.tcl).
COMPLEX_VIEW_SLEW_PS := 80
COMPLEX_VIEW_BAND_UM := 4.0
COMPLEX_VIEW_ENV      = COMPLEX_DIR=$(COMPLEX_DIR) COMPLEX_VIEW_SLEW_PS=$(COMPLEX_VIEW_SLEW_PS) \
                        COMPLEX_VIEW_BAND_UM=$(COMPLEX_VIEW_BAND_UM)

# complex_views FOLDER TILE_ODB TILE_SPEF
define complex_views
$(1)/views.inputs.sha: $(2) FORCE
	@$$(COMPLEX_STAMP) $$@ $(2) $(3) $$(COMPLEX_TILE_SDC) $$(COMPLEX_DIR)/views.tcl $$(COMPLEX_DIR)/abstract.tcl \
	  -- $$(COMPLEX_VIEW_SLEW_PS) $$(COMPLEX_VIEW_BAND_UM)

$(1)/router_tile.lef: $(1)/views.inputs.sha
	mkdir -p $$(COMPLEX_BUILD)/logs
	env COMPLEX_VIEWS=$(1) COMPLEX_TILE_ODB=$(2) COMPLEX_TILE_SPEF=$(3) $$(COMPLEX_VIEW_ENV) \
	  COMPLEX_TILE_SDC=$$(firstword $$(COMPLEX_TILE_SDC)) PLATFORM_DIR=$$(COMPLEX_PLATFORM) \
	  VIEW_CORNER=ss LIBS_CORNER="$$(COMPLEX_CELLS_SS)" \
	  openroad -exit -no_init -threads $$(COMPLEX_THREADS) -log $(1)/views_ss.log \
	  $$(COMPLEX_DIR)/views.tcl || { rm -f $$@; exit 1; }
	env COMPLEX_VIEWS=$(1) COMPLEX_TILE_ODB=$(2) COMPLEX_TILE_SPEF=$(3) $$(COMPLEX_VIEW_ENV) \
	  COMPLEX_TILE_SDC=$$(firstword $$(COMPLEX_TILE_SDC)) PLATFORM_DIR=$$(COMPLEX_PLATFORM) \
	  VIEW_CORNER=ff LIBS_CORNER="$$(COMPLEX_CELLS_FF)" \
	  openroad -exit -no_init -threads $$(COMPLEX_THREADS) -log $(1)/views_ff.log \
	  $$(COMPLEX_DIR)/views.tcl || { rm -f $$@; exit 1; }
	env COMPLEX_VIEWS=$(1) COMPLEX_TILE_ODB=$(2) COMPLEX_TILE_SPEF=$(3) $$(COMPLEX_VIEW_ENV) \
	  COMPLEX_TILE_SDC=$$(firstword $$(COMPLEX_TILE_SDC)) PLATFORM_DIR=$$(COMPLEX_PLATFORM) \
	  VIEW_CORNER=tt LIBS_CORNER="$$(COMPLEX_CELLS_TT)" \
	  openroad -exit -no_init -threads $$(COMPLEX_THREADS) -log $(1)/views_tt.log \
	  $$(COMPLEX_DIR)/views.tcl || { rm -f $$@; exit 1; }

$(1)/router_tile_ss.lib $(1)/router_tile_ff.lib $(1)/router_tile_tt.lib: $(1)/router_tile.lef
$(1)/router_tile_band.txt $(1)/router_tile_metal.lef: $(1)/router_tile.lef
endef

$(eval $(call complex_views,$(COMPLEX_PLACED_VIEWS),$(COMPLEX_TILE_PLACED),))
$(eval $(call complex_views,$(COMPLEX_VIEWS),$(COMPLEX_TILE_ODB),$(COMPLEX_TILE_SPEF)))

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# router_tile is a hardened block: its RTL stays out and its Liberty stands
# in. DFFHQx4 has no scan twin, and the platform's own dont-use list would
# replace this one unless it is given on make's command line.
COMPLEX_RTL      ?= $(sort $(wildcard $(COMPLEX_ROOT)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(COMPLEX_ROOT)/rtl/complex/*.sv))
COMPLEX_ORFS     := $(COMPLEX_BUILD)/orfs
COMPLEX_RESULTS  := $(COMPLEX_ORFS)/results/asap7/network_complex/base
COMPLEX_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

$(COMPLEX_BUILD)/1_synth.inputs.sha: $(COMPLEX_PLACED_VIEWS)/router_tile.lef FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_RTL) $(COMPLEX_DIR)/config.mk $(COMPLEX_DIR)/network_complex.func.sdc \
	  $(COMPLEX_PLACED_VIEWS)/router_tile.lef $(COMPLEX_PLACED_VIEWS)/router_tile_ss.lib

$(COMPLEX_BUILD)/1_synth.odb: $(COMPLEX_BUILD)/1_synth.inputs.sha
	rm -rf $(COMPLEX_ORFS)
	$(MAKE) -f $(FLOW_HOME)/Makefile synth \
	  DESIGN_CONFIG=$(COMPLEX_DIR)/config.mk \
	  WORK_HOME=$(COMPLEX_ORFS) \
	  NUM_CORES=$(COMPLEX_THREADS) \
	  TILE_VIEWS=$(COMPLEX_PLACED_VIEWS) \
	  VERILOG_FILES="$(COMPLEX_RTL)" \
	  DONT_USE_CELLS="$(COMPLEX_DONT_USE)"
	cp $(COMPLEX_RESULTS)/1_2_yosys.v $(COMPLEX_BUILD)/1_synth.v
	cp $(COMPLEX_ORFS)/reports/asap7/network_complex/base/synth_stat.txt $(COMPLEX_BUILD)/1_synth_stat.txt
	cp $(COMPLEX_RESULTS)/1_synth.odb $@

# ------------------------------------------------------------------
# OpenROAD stages
# ------------------------------------------------------------------
COMPLEX_SDC      := $(COMPLEX_DIR)/network_complex.flow.sdc $(COMPLEX_DIR)/network_complex.func.sdc
COMPLEX_ENV      := COMPLEX_BUILD=$(COMPLEX_BUILD) \
                    COMPLEX_DIR=$(COMPLEX_DIR) \
                    COMPLEX_SYNTH_ODB=$(COMPLEX_BUILD)/1_synth.odb \
                    COMPLEX_SDC=$(firstword $(COMPLEX_SDC)) \
                    FLOW_COMMON=$(COMPLEX_COMMON) \
                    PLATFORM_DIR=$(COMPLEX_PLATFORM) \
                    LIBS_SLOW="$(COMPLEX_CELLS_SS) $(COMPLEX_PLACED_VIEWS)/router_tile_ss.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib"
COMPLEX_OPENROAD  = mkdir -p $(COMPLEX_BUILD)/logs && env $(COMPLEX_ENV) \
                    openroad -exit -no_init -threads $(COMPLEX_THREADS) -log $(COMPLEX_BUILD)/logs/$(basename $(notdir $@)).log

# floorplan
$(COMPLEX_BUILD)/2_1_floorplan.inputs.sha: $(COMPLEX_BUILD)/1_synth.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/1_synth.odb $(COMPLEX_DIR)/floorplan.tcl

$(COMPLEX_BUILD)/2_1_floorplan.odb: $(COMPLEX_BUILD)/2_1_floorplan.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/floorplan.tcl || { rm -f $@; exit 1; }

# power grid, before the pins so that they can keep off its straps
$(COMPLEX_BUILD)/2_2_power.inputs.sha: $(COMPLEX_BUILD)/2_1_floorplan.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/2_1_floorplan.odb $(COMPLEX_DIR)/power.tcl

$(COMPLEX_BUILD)/2_2_power.odb: $(COMPLEX_BUILD)/2_2_power.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/power.tcl || { rm -f $@; exit 1; }

$(COMPLEX_BUILD)/bump_sources.toml: $(COMPLEX_BUILD)/2_2_power.odb

# The bump feed points for sign-off, generated by power.tcl and included by
# the sign-off configuration as part of its power table
$(COMPLEX_DIR)/bump_sources.toml: $(COMPLEX_BUILD)/bump_sources.toml
	sed '1a [power]' $< > $@

# pins
$(COMPLEX_BUILD)/2_3_pins.inputs.sha: $(COMPLEX_BUILD)/2_2_power.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/2_2_power.odb $(COMPLEX_DIR)/pins.tcl

$(COMPLEX_BUILD)/2_3_pins.odb: $(COMPLEX_BUILD)/2_3_pins.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/pins.tcl || { rm -f $@; exit 1; }

# scan swap
$(COMPLEX_BUILD)/2_4_scan.inputs.sha: $(COMPLEX_BUILD)/2_3_pins.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/2_3_pins.odb $(COMPLEX_DIR)/scan.tcl $(COMPLEX_COMMON)/scan_swap.tcl

$(COMPLEX_BUILD)/2_4_scan.odb: $(COMPLEX_BUILD)/2_4_scan.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/scan.tcl || { rm -f $@; exit 1; }

# global placement and stitch
$(COMPLEX_BUILD)/3_1_global.inputs.sha: $(COMPLEX_BUILD)/2_4_scan.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/2_4_scan.odb $(COMPLEX_DIR)/global_place.tcl \
	  $(COMPLEX_COMMON)/scan_stitch.tcl $(COMPLEX_SDC) $(COMPLEX_PLACED_VIEWS)/router_tile_ss.lib

$(COMPLEX_BUILD)/3_1_global.odb: $(COMPLEX_BUILD)/3_1_global.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/global_place.tcl || { rm -f $@; exit 1; }

# repair
$(COMPLEX_BUILD)/3_2_repair.inputs.sha: $(COMPLEX_BUILD)/3_1_global.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/3_1_global.odb $(COMPLEX_DIR)/repair.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/3_2_repair.odb: $(COMPLEX_BUILD)/3_2_repair.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/repair.tcl || { rm -f $@; exit 1; }

# detailed placement
$(COMPLEX_BUILD)/3_3_detail.inputs.sha: $(COMPLEX_BUILD)/3_2_repair.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/3_2_repair.odb $(COMPLEX_DIR)/detail_place.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/3_3_detail.odb: $(COMPLEX_BUILD)/3_3_detail.inputs.sha
	$(COMPLEX_OPENROAD) $(COMPLEX_DIR)/detail_place.tcl || { rm -f $@; exit 1; }

# ------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------
COMPLEX_REPORT    := $(COMPLEX_DIR)/stage_report.tcl
COMPLEX_ROUTE_ENV := $(COMPLEX_ENV) \
                     COMPLEX_VIEWS=$(COMPLEX_VIEWS) \
                     LIBS_SLOW="$(COMPLEX_CELLS_SS) $(COMPLEX_VIEWS)/router_tile_ss.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib" \
                     LIBS_FAST="$(COMPLEX_CELLS_FF) $(COMPLEX_VIEWS)/router_tile_ff.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib" \
                     COMPLEX_REPORT=$(COMPLEX_REPORT)
COMPLEX_ROUTE_OPENROAD = mkdir -p $(COMPLEX_BUILD)/logs $(COMPLEX_BUILD)/reports && env $(COMPLEX_ROUTE_ENV) \
                     openroad -exit -no_init -threads $(COMPLEX_THREADS) -log $(COMPLEX_BUILD)/logs/$(basename $(notdir $@)).log

# clock tree, setup and hold
# The database holds the placed tile's abstract, so the routed tile's must
# be the same.
$(COMPLEX_BUILD)/4_cts.inputs.sha: $(COMPLEX_BUILD)/3_3_detail.odb $(COMPLEX_VIEWS)/router_tile.lef FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/3_3_detail.odb $(COMPLEX_DIR)/cts.tcl $(COMPLEX_DIR)/clock_balance.tcl \
	  $(COMPLEX_REPORT) $(COMPLEX_SDC) \
	  $(COMPLEX_VIEWS)/router_tile_ss.lib $(COMPLEX_VIEWS)/router_tile_ff.lib

$(COMPLEX_BUILD)/4_cts.odb: $(COMPLEX_BUILD)/4_cts.inputs.sha
	cmp $(COMPLEX_PLACED_VIEWS)/router_tile.lef $(COMPLEX_VIEWS)/router_tile.lef
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/cts.tcl || { rm -f $@; exit 1; }

# global route
$(COMPLEX_BUILD)/5_1_grt.inputs.sha: $(COMPLEX_BUILD)/4_cts.odb $(COMPLEX_VIEWS)/router_tile_band.txt FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/4_cts.odb $(COMPLEX_DIR)/global_route.tcl $(COMPLEX_DIR)/route_layers.tcl \
	  $(COMPLEX_VIEWS)/router_tile_band.txt $(COMPLEX_DIR)/abstract.tcl $(COMPLEX_DIR)/band_obstructions.tcl \
	  $(COMPLEX_DIR)/clock_leaves.tcl $(COMPLEX_DIR)/hold_cells.tcl $(COMPLEX_REPORT) $(COMPLEX_SDC)

$(COMPLEX_BUILD)/5_1_grt.odb: $(COMPLEX_BUILD)/5_1_grt.inputs.sha
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/global_route.tcl || { rm -f $@; exit 1; }

# detailed route
$(COMPLEX_BUILD)/5_2_route.inputs.sha: $(COMPLEX_BUILD)/5_1_grt.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_1_grt.odb $(COMPLEX_DIR)/detail_route.tcl $(COMPLEX_COMMON)/route_markers.tcl

$(COMPLEX_BUILD)/5_2_route.odb: $(COMPLEX_BUILD)/5_2_route.inputs.sha
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/detail_route.tcl || { rm -f $@; exit 1; }

# threshold swaps on the extracted route
$(COMPLEX_BUILD)/5_3_eco.inputs.sha: $(COMPLEX_BUILD)/5_2_route.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_2_route.odb $(COMPLEX_DIR)/extract.tcl $(COMPLEX_DIR)/eco.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/5_3_eco.odb: $(COMPLEX_BUILD)/5_3_eco.inputs.sha
	mkdir -p $(COMPLEX_BUILD)/logs && env $(COMPLEX_ROUTE_ENV) openroad -exit -no_init -threads $(COMPLEX_THREADS) \
	  -log $(COMPLEX_BUILD)/logs/5_3_extract.log $(COMPLEX_DIR)/extract.tcl || { rm -f $@; exit 1; }
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/eco.tcl || { rm -f $@; exit 1; }

# hold delay cells on the routed database, with the touched nets routed
# again
$(COMPLEX_BUILD)/5_4_hold.inputs.sha: $(COMPLEX_BUILD)/5_3_eco.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_3_eco.odb $(COMPLEX_BUILD)/5_2_route.spef $(COMPLEX_DIR)/eco_hold.tcl \
	  $(COMPLEX_DIR)/route_session.tcl $(COMPLEX_DIR)/route_layers.tcl $(COMPLEX_DIR)/hold_cells.tcl $(COMPLEX_COMMON)/route_markers.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/5_4_hold.odb: $(COMPLEX_BUILD)/5_4_hold.inputs.sha
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/eco_hold.tcl || { rm -f $@; exit 1; }

# closing ECO: slew, setup and hold on the extracted route, one corner a
# session, with the touched nets routed again; round 1 on the hold stage's
# database, round 2 on round 1's, with the clock trim first
COMPLEX_CLOSE = mkdir -p $(COMPLEX_BUILD)/logs $(COMPLEX_BUILD)/reports && \
                env $(COMPLEX_ROUTE_ENV) ECO_CLOSE_STEP=$(1) ECO_CLOSE_ROUND=$(2) \
                openroad -exit -no_init -threads $(COMPLEX_THREADS) -log $(COMPLEX_BUILD)/logs/$(3)_$(1).log \
                $(COMPLEX_DIR)/eco_close.tcl || { rm -f $@; exit 1; }

$(COMPLEX_BUILD)/5_5_close.inputs.sha: $(COMPLEX_BUILD)/5_4_hold.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_4_hold.odb $(COMPLEX_DIR)/eco_close.tcl \
	  $(COMPLEX_DIR)/route_session.tcl $(COMPLEX_DIR)/route_layers.tcl $(COMPLEX_COMMON)/route_markers.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/5_5_close.odb: $(COMPLEX_BUILD)/5_5_close.inputs.sha
	rm -f $@ $(COMPLEX_BUILD)/5_5_slow.odb $(COMPLEX_BUILD)/5_5_plan.tcl $(COMPLEX_BUILD)/5_5_setup.tcl
	$(call COMPLEX_CLOSE,extract,1,5_5)
	$(call COMPLEX_CLOSE,plan,1,5_5)
	$(call COMPLEX_CLOSE,slow,1,5_5)
	$(call COMPLEX_CLOSE,fast,1,5_5)

$(COMPLEX_BUILD)/5_6_close.inputs.sha: $(COMPLEX_BUILD)/5_5_close.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_5_close.odb $(COMPLEX_BUILD)/reports/5_5_route_drc.rpt \
	  $(COMPLEX_DIR)/eco_close.tcl $(COMPLEX_DIR)/clock_trim.tcl \
	  $(COMPLEX_DIR)/route_session.tcl $(COMPLEX_DIR)/route_layers.tcl $(COMPLEX_COMMON)/route_markers.tcl $(COMPLEX_SDC)

$(COMPLEX_BUILD)/5_6_close.odb: $(COMPLEX_BUILD)/5_6_close.inputs.sha
	rm -f $@ $(COMPLEX_BUILD)/5_6_ring.odb $(COMPLEX_BUILD)/5_6_slow.odb $(COMPLEX_BUILD)/5_6_plan.tcl \
	  $(COMPLEX_BUILD)/5_6_setup.tcl $(COMPLEX_BUILD)/5_6_clock_cells.tcl
	$(call COMPLEX_CLOSE,extract,2,5_6)
	$(call COMPLEX_CLOSE,ring,2,5_6)
	$(call COMPLEX_CLOSE,slow,2,5_6)
	$(call COMPLEX_CLOSE,plan,2,5_6)
	$(call COMPLEX_CLOSE,table,2,5_6)
	$(call COMPLEX_CLOSE,fast,2,5_6)

# Vt swaps for the slew misses of round 2's route, with no new wire
$(COMPLEX_BUILD)/5_7_vt.inputs.sha: $(COMPLEX_BUILD)/5_6_close.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_6_close.odb $(COMPLEX_DIR)/eco_vt.tcl $(COMPLEX_DIR)/network_complex.func.sdc

$(COMPLEX_BUILD)/5_7_vt.odb: $(COMPLEX_BUILD)/5_7_vt.inputs.sha
	rm -f $@ $(COMPLEX_BUILD)/5_7_vt.spef
	mkdir -p $(COMPLEX_BUILD)/logs $(COMPLEX_BUILD)/reports
	env $(COMPLEX_ROUTE_ENV) VT_STEP=extract openroad -exit -no_init -threads $(COMPLEX_THREADS) \
	  -log $(COMPLEX_BUILD)/logs/5_7_vt_extract.log $(COMPLEX_DIR)/eco_vt.tcl || { rm -f $@; exit 1; }
	env $(COMPLEX_ROUTE_ENV) VT_STEP=swap openroad -exit -no_init -threads $(COMPLEX_THREADS) \
	  -log $(COMPLEX_BUILD)/logs/5_7_vt.log $(COMPLEX_DIR)/eco_vt.tcl || { rm -f $@; exit 1; }

COMPLEX_CORNER_REPORTS = ( for corner in slow fast; do \
	  env $(COMPLEX_ROUTE_ENV) REPORT_CORNER=$$corner openroad -exit -no_init -threads $(COMPLEX_THREADS) \
	    -log $(COMPLEX_BUILD)/logs/6_final_$$corner.log $(COMPLEX_DIR)/corner_report.tcl || exit 1; \
	done )

# fill and final views, on the closing ECO's database, then the one-corner
# timing reports of the final database
$(COMPLEX_BUILD)/6_final.inputs.sha: $(COMPLEX_BUILD)/5_7_vt.odb FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_BUILD)/5_7_vt.odb $(COMPLEX_DIR)/finish.tcl $(COMPLEX_DIR)/band_obstructions.tcl $(COMPLEX_REPORT) $(COMPLEX_SDC) \
	  $(COMPLEX_DIR)/corner_report.tcl $(COMPLEX_DIR)/network_complex.func.sdc

$(COMPLEX_BUILD)/6_final.odb: $(COMPLEX_BUILD)/6_final.inputs.sha
	$(COMPLEX_ROUTE_OPENROAD) $(COMPLEX_DIR)/finish.tcl || { rm -f $@; exit 1; }
	$(COMPLEX_CORNER_REPORTS) || { rm -f $@; exit 1; }

# one-corner timing reports of the final database, again by hand
complex-corner-reports: $(COMPLEX_BUILD)/6_final.odb
	$(COMPLEX_CORNER_REPORTS)

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is made
# beside 6_final.def. The queue macro has no GDS, so its empty cell is
# allowed by name.
COMPLEX_PYTHON   := $(or $(PYTHON_EXE),python3)
COMPLEX_TILE_GDS ?= $(COMPLEX_ROOT)/build/tile/6_final.gds
COMPLEX_LEFS     := $(COMPLEX_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(COMPLEX_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(COMPLEX_VIEWS)/router_tile.lef $(COMPLEX_PLATFORM)/lef/fakeregfile_128x64.lef
COMPLEX_GDS_IN   := $(foreach vt,L R SL,$(COMPLEX_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(COMPLEX_TILE_GDS)

$(COMPLEX_BUILD)/6_final.gds: $(COMPLEX_BUILD)/6_final.odb $(COMPLEX_TILE_GDS)
	$(COMPLEX_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(COMPLEX_PLATFORM)/KLayout/asap7.lyt \
	  --output $(COMPLEX_BUILD)/klayout.lyt \
	  --lef-files $(COMPLEX_LEFS) \
	  --reference-dir $(COMPLEX_BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz \
	  -rd design_name=network_complex \
	  -rd in_def=$(COMPLEX_BUILD)/6_final.def \
	  -rd in_files="$(COMPLEX_GDS_IN)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd out_file=$(basename $@).part.gds \
	  -rd tech_file=$(COMPLEX_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(COMPLEX_BUILD)/logs/6_gds.log 2>&1 \
	  || { cat $(COMPLEX_BUILD)/logs/6_gds.log; rm -f $(basename $@).part.gds; exit 1; }
	mv $(basename $@).part.gds $@

# routed picture
$(COMPLEX_ROOT)/runs/complex_routed.png: $(COMPLEX_BUILD)/6_final.gds
	$(COMPLEX_PYTHON) $(COMPLEX_COMMON)/routed_picture.py $(COMPLEX_BUILD)/6_final.gds $@ 1200

# ------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------
COMPLEX_CHECKED  ?= $(COMPLEX_BUILD)/3_1_global.odb

complex-check: $(COMPLEX_CHECKED)
	env $(COMPLEX_ENV) COMPLEX_CHECKED=$(COMPLEX_CHECKED) \
	  openroad -exit -no_init -threads $(COMPLEX_THREADS) $(COMPLEX_DIR)/check_floorplan.tcl

complex-congestion: $(COMPLEX_BUILD)/3_3_detail.odb
	env $(COMPLEX_ENV) openroad -exit -no_init -threads $(COMPLEX_THREADS) \
	  -log $(COMPLEX_BUILD)/logs/congestion.log $(COMPLEX_DIR)/congestion.tcl

$(COMPLEX_ROOT)/runs/complex_placed.png: $(COMPLEX_BUILD)/3_3_detail.odb $(COMPLEX_DIR)/picture.tcl
	env $(COMPLEX_ENV) COMPLEX_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(COMPLEX_THREADS) $(COMPLEX_DIR)/picture.tcl

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
.PHONY: complex-views complex-synth complex-floorplan complex-global complex-place \
        complex-check complex-congestion complex-picture complex-bumps complex-clean \
        complex-cts complex-grt complex-route complex-eco complex-hold complex-close complex-corner-reports complex-final complex-routed-picture FORCE

complex-views:     $(COMPLEX_PLACED_VIEWS)/router_tile.lef $(COMPLEX_VIEWS)/router_tile.lef
complex-synth:     $(COMPLEX_BUILD)/1_synth.odb
complex-floorplan: $(COMPLEX_BUILD)/2_4_scan.odb
complex-global:    $(COMPLEX_BUILD)/3_1_global.odb
complex-place:     $(COMPLEX_BUILD)/3_3_detail.odb
complex-picture:   $(COMPLEX_ROOT)/runs/complex_placed.png
complex-bumps:     $(COMPLEX_DIR)/bump_sources.toml
complex-cts:       $(COMPLEX_BUILD)/4_cts.odb
complex-grt:       $(COMPLEX_BUILD)/5_1_grt.odb
complex-route:     $(COMPLEX_BUILD)/5_2_route.odb
complex-eco:       $(COMPLEX_BUILD)/5_3_eco.odb
complex-hold:      $(COMPLEX_BUILD)/5_4_hold.odb
complex-close:     $(COMPLEX_BUILD)/5_7_vt.odb
complex-final:     $(COMPLEX_BUILD)/6_final.gds
complex-routed-picture: $(COMPLEX_ROOT)/runs/complex_routed.png

complex-clean:
	rm -rf $(COMPLEX_BUILD)

FORCE:

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# From the final database: the abstract LEF, a timing model a corner, an
# SDC a mode with its port delays resolved, and copies of the netlist,
# SPEF and GDS, with the tile's netlist and SPEF for flat use. Each
# corner's model is written in a session of its own.
COMPLEX_HANDOFF         ?= $(COMPLEX_BUILD)/handoff
COMPLEX_HANDOFF_ODB     ?= $(COMPLEX_BUILD)/6_final.odb
COMPLEX_HANDOFF_NETLIST ?= $(COMPLEX_BUILD)/6_final.v
COMPLEX_HANDOFF_SPEF    ?= $(COMPLEX_BUILD)/6_final.spef
COMPLEX_HANDOFF_GDS     ?= $(COMPLEX_BUILD)/6_final.gds
COMPLEX_TILE_NETLIST    ?= $(COMPLEX_ROOT)/build/tile/6_final.v
COMPLEX_HANDOFF_LOGS    := $(COMPLEX_HANDOFF)/logs
COMPLEX_HANDOFF_VIEWS   := network_complex.lef network_complex_ss.lib network_complex_tt.lib network_complex_ff.lib \
                           network_complex.func.sdc network_complex.shift.sdc \
                           network_complex.v network_complex.spef network_complex.gds \
                           router_tile.v router_tile.spef

COMPLEX_HANDOFF_ENV := HANDOFF_DIR=$(COMPLEX_HANDOFF) \
                       HANDOFF_ODB=$(COMPLEX_HANDOFF_ODB) \
                       HANDOFF_NETLIST=$(COMPLEX_HANDOFF_NETLIST) \
                       HANDOFF_SPEF=$(COMPLEX_HANDOFF_SPEF) \
                       COMPLEX_DIR=$(COMPLEX_DIR) \
                       PLATFORM_DIR=$(COMPLEX_PLATFORM) \
                       LIBS_SS="$(COMPLEX_CELLS_SS) $(COMPLEX_VIEWS)/router_tile_ss.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib" \
                       LIBS_TT="$(COMPLEX_CELLS_TT) $(COMPLEX_VIEWS)/router_tile_tt.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib" \
                       LIBS_FF="$(COMPLEX_CELLS_FF) $(COMPLEX_VIEWS)/router_tile_ff.lib $(COMPLEX_NLDM)/fakeregfile_128x64.lib"

# complex_handoff TOOL STEP SETTING LOG
complex_handoff = env $(COMPLEX_HANDOFF_ENV) HANDOFF_STEP=$(2) $(3) \
                  $(1) -no_init -exit -threads $(COMPLEX_THREADS) $(COMPLEX_DIR)/handoff.tcl \
                  > $(COMPLEX_HANDOFF_LOGS)/$(4).log 2>&1 \
                  || { tail -n 20 $(COMPLEX_HANDOFF_LOGS)/$(4).log; echo "handoff: $(4) failed"; rm -f $@; exit 1; }

$(COMPLEX_HANDOFF)/handoff.inputs.sha: $(COMPLEX_HANDOFF_GDS) FORCE
	@$(COMPLEX_STAMP) $@ $(COMPLEX_HANDOFF_ODB) $(COMPLEX_HANDOFF_NETLIST) $(COMPLEX_HANDOFF_SPEF) \
	  $(COMPLEX_HANDOFF_GDS) $(COMPLEX_TILE_NETLIST) $(COMPLEX_TILE_SPEF) \
	  $(COMPLEX_DIR)/handoff.tcl $(COMPLEX_SDC) $(COMPLEX_DIR)/network_complex.shift.sdc \
	  $(COMPLEX_VIEWS)/router_tile_ss.lib $(COMPLEX_VIEWS)/router_tile_tt.lib $(COMPLEX_VIEWS)/router_tile_ff.lib

$(COMPLEX_HANDOFF)/network_complex.lef: $(COMPLEX_HANDOFF)/handoff.inputs.sha
	rm -rf $(addprefix $(COMPLEX_HANDOFF)/,$(COMPLEX_HANDOFF_VIEWS)) $(COMPLEX_HANDOFF_LOGS)
	mkdir -p $(COMPLEX_HANDOFF_LOGS)
	cp $(COMPLEX_HANDOFF_NETLIST) $(COMPLEX_HANDOFF)/network_complex.v
	cp $(COMPLEX_HANDOFF_SPEF) $(COMPLEX_HANDOFF)/network_complex.spef
	cp $(COMPLEX_HANDOFF_GDS) $(COMPLEX_HANDOFF)/network_complex.gds
	cp $(COMPLEX_TILE_NETLIST) $(COMPLEX_HANDOFF)/router_tile.v
	cp $(COMPLEX_TILE_SPEF) $(COMPLEX_HANDOFF)/router_tile.spef
	$(call complex_handoff,openroad,model,HANDOFF_CORNER=ss,model_ss)
	$(call complex_handoff,openroad,model,HANDOFF_CORNER=tt,model_tt)
	$(call complex_handoff,openroad,model,HANDOFF_CORNER=ff,model_ff)
	$(call complex_handoff,openroad,sdc,HANDOFF_MODE=func,sdc_func)
	$(call complex_handoff,openroad,sdc,HANDOFF_MODE=shift,sdc_shift)
	$(call complex_handoff,openroad,check,HANDOFF_MODE=func,check_func)
	$(call complex_handoff,openroad,check,HANDOFF_MODE=shift,check_shift)
	$(call complex_handoff,sta,read,HANDOFF_MODE=func,read_func)
	$(call complex_handoff,sta,read,HANDOFF_MODE=shift,read_shift)
	for view in $(COMPLEX_HANDOFF_VIEWS); do \
	  test -s $(COMPLEX_HANDOFF)/$$view || { echo "handoff: no $$view"; rm -f $@; exit 1; }; \
	done

.PHONY: complex-handoff

complex-handoff: $(COMPLEX_HANDOFF)/network_complex.lef
