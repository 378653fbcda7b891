# ------------------------------------------------------------------
# timing.mk   Flat timing, skew, SLVT and floorplan checks
# ------------------------------------------------------------------
TIMING_DIR     := $(ROOT)/checks/timing
TIMING_BUILD   ?= $(ROOT)/build/checks-timing
TIMING_THREADS := 4
TIMING_STAMP   := $(ROOT)/flow/common/stamp.sh
TIMING_VERDICT  = $(PYTHON) $(TIMING_DIR)/verdict.py

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# Placement estimates stand in for the extracted views while the levels
# are not routed (TIMING_VIEWS=estimated).
TIMING_ESTIMATED            ?= $(TIMING_BUILD)/estimated
TIMING_ESTIMATE_TILE_ODB    ?= $(ROOT)/build/tile/3_3_detail.odb
TIMING_ESTIMATE_COMPLEX_ODB ?= $(ROOT)/build/complex/3_3_detail.odb
ifeq ($(TIMING_VIEWS),estimated)
TIMING_TILE_NETLIST    ?= $(TIMING_ESTIMATED)/router_tile.v
TIMING_COMPLEX_NETLIST ?= $(TIMING_ESTIMATED)/network_complex.v
TIMING_TILE_SPEF_SS    ?= $(TIMING_ESTIMATED)/router_tile.spef
TIMING_TILE_SPEF_FF    ?= $(TIMING_ESTIMATED)/router_tile.spef
TIMING_COMPLEX_SPEF_SS ?= $(TIMING_ESTIMATED)/network_complex.spef
TIMING_COMPLEX_SPEF_FF ?= $(TIMING_ESTIMATED)/network_complex.spef
endif

# Netlists and parasitics of the full sign-off runs of both levels
TIMING_TILE_RUN        ?= $(ROOT)/build/signoff/router_tile
TIMING_COMPLEX_RUN     ?= $(ROOT)/build/signoff/network_complex
TIMING_TILE_NETLIST    ?= $(TIMING_TILE_RUN)/layout/final.v
TIMING_COMPLEX_NETLIST ?= $(TIMING_COMPLEX_RUN)/layout/final.v
TIMING_TILE_SPEF_SS    ?= $(TIMING_TILE_RUN)/parasitics/SS.spef
TIMING_TILE_SPEF_FF    ?= $(TIMING_TILE_RUN)/parasitics/FF.spef
TIMING_COMPLEX_SPEF_SS ?= $(TIMING_COMPLEX_RUN)/parasitics/SS.spef
TIMING_COMPLEX_SPEF_FF ?= $(TIMING_COMPLEX_RUN)/parasitics/FF.spef

# Databases of both levels (a DEF is read with TIMING_LEFS)
TIMING_TILE_START_LAYOUT ?= $(ROOT)/build/tile/2_4_scan.odb
TIMING_TILE_LAYOUT       ?= $(ROOT)/build/tile/6_final.odb
TIMING_COMPLEX_LAYOUT    ?= $(ROOT)/build/complex/6_final.odb

# The tile's SS and FF sets; the queue macro has a typical view only.
TIMING_MACRO_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TIMING_LIBS_SS   = $(TILE_LIBS_SS) $(TIMING_MACRO_LIB)
TIMING_LIBS_FF   = $(TILE_LIBS_FF) $(TIMING_MACRO_LIB)
TIMING_LEFS      = $(TILE_TECH_LEF) $(TILE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                   $(TIMING_EXTRA_LEFS)

TIMING_SDC_func  ?= $(ROOT)/flow/complex/network_complex.func.sdc
TIMING_SDC_shift ?= $(ROOT)/flow/complex/network_complex.shift.sdc
TIMING_TILES     := 8

# ------------------------------------------------------------------
# Limits of the specification
# ------------------------------------------------------------------
TIMING_SKEW_TILE_PS    := 80
TIMING_SKEW_COMPLEX_PS := 100
TIMING_SLVT_PCT        := 28
TIMING_CHANNEL_UM      := 12
TIMING_START_UTIL_PCT  := 52
# Tolerances of the plan: a point either way on the starting utilization,
# and 3.5 to 4.5 for "about 4:1".
TIMING_START_UTIL_TOL  := 1
TIMING_ASPECT          := 3.5 4.5

# ------------------------------------------------------------------
# Flat timing sessions, one mode and corner each
# ------------------------------------------------------------------
# The sessions run one after another at four threads, each redone when
# the content of its inputs changes.
TIMING_FLAT := $(TIMING_BUILD)/flat

define timing_session
$(TIMING_FLAT)/$(1)_$(2).inputs.sha: FORCE
	@$(TIMING_STAMP) $$@ $(TIMING_DIR)/flat_timing.tcl $(TIMING_SDC_$(1)) \
	  $(TIMING_TILE_NETLIST) $(TIMING_COMPLEX_NETLIST) $(TIMING_TILE_SPEF_$(2)) $(TIMING_COMPLEX_SPEF_$(2)) \
	  $$(TIMING_LIBS_$(2))

$(TIMING_FLAT)/$(1)_$(2).tsv: $(TIMING_FLAT)/$(1)_$(2).inputs.sha | $(3)
	@echo "flat timing: mode $(1), corner $(2), log $(TIMING_FLAT)/$(1)_$(2).log"
	@rm -f $$@
	@env TIMING_LIBS="$$(TIMING_LIBS_$(2))" \
	  TIMING_TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	  TIMING_COMPLEX_NETLIST=$(TIMING_COMPLEX_NETLIST) \
	  TIMING_TILE_SPEF=$(TIMING_TILE_SPEF_$(2)) \
	  TIMING_COMPLEX_SPEF=$(TIMING_COMPLEX_SPEF_$(2)) \
	  TIMING_SDC=$(TIMING_SDC_$(1)) \
	  TIMING_ARRIVALS=$(if $(filter func,$(1)),1,0) \
	  TIMING_TILES=$(TIMING_TILES) \
	  TIMING_ROOT=$(ROOT) \
	  TIMING_BUILD=$(TIMING_BUILD) \
	  TIMING_RESULTS=$$@ \
	  sta -no_splash -no_init -threads $(TIMING_THREADS) -exit $(TIMING_DIR)/flat_timing.tcl \
	  > $(TIMING_FLAT)/$(1)_$(2).log 2>&1 \
	  || { grep -v '^Warning' $(TIMING_FLAT)/$(1)_$(2).log | tail -n 20; rm -f $$@; exit 1; }
endef

$(eval $(call timing_session,func,SS,))
$(eval $(call timing_session,func,FF,$(TIMING_FLAT)/func_SS.tsv))
$(eval $(call timing_session,shift,SS,$(TIMING_FLAT)/func_FF.tsv))
$(eval $(call timing_session,shift,FF,$(TIMING_FLAT)/shift_SS.tsv))

TIMING_SESSIONS := $(foreach session,func_SS func_FF shift_SS shift_FF,$(TIMING_FLAT)/$(session).tsv)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
TIMING_CELLS   = $(TIMING_BUILD)/cells
TIMING_OUTLINE = $(TIMING_BUILD)/floorplan

# one openroad session: script, log, environment
timing_openroad = env $(3) TIMING_LEFS="$(TIMING_LEFS)" \
	  openroad -exit -no_init -threads $(TIMING_THREADS) $(TIMING_DIR)/$(1) > $(2) 2>&1 \
	  || { grep -v '^\[INFO' $(2) | tail -n 20; exit 1; }

.PHONY: check-flat-timing check-skew check-slvt check-utilization timing-estimated-views timing-mean-arrival

check-flat-timing: $(TIMING_SESSIONS)
	$(TIMING_VERDICT) flat --tiles $(TIMING_TILES) $^

check-skew: $(TIMING_FLAT)/func_SS.tsv $(TIMING_FLAT)/func_FF.tsv
	$(TIMING_VERDICT) skew --tiles $(TIMING_TILES) \
	  --tile-ps $(TIMING_SKEW_TILE_PS) --complex-ps $(TIMING_SKEW_COMPLEX_PS) $^

check-slvt:
	@mkdir -p $(TIMING_CELLS)
	@rm -f $(TIMING_CELLS)/*.tsv
	@$(call timing_openroad,cell_count.tcl,$(TIMING_CELLS)/router_tile.log,\
	  COUNT_LAYOUT=$(TIMING_TILE_LAYOUT) COUNT_RESULTS=$(TIMING_CELLS)/router_tile.tsv)
	@$(call timing_openroad,cell_count.tcl,$(TIMING_CELLS)/network_complex.log,\
	  COUNT_LAYOUT=$(TIMING_COMPLEX_LAYOUT) COUNT_RESULTS=$(TIMING_CELLS)/network_complex.tsv)
	$(TIMING_VERDICT) slvt --tiles $(TIMING_TILES) --limit-pct $(TIMING_SLVT_PCT) \
	  $(TIMING_CELLS)/router_tile.tsv $(TIMING_CELLS)/network_complex.tsv

check-utilization:
	@mkdir -p $(TIMING_OUTLINE)
	@rm -f $(TIMING_OUTLINE)/*.tsv
	@$(call timing_openroad,floorplan_figures.tcl,$(TIMING_OUTLINE)/router_tile_start.log,\
	  FLOORPLAN_LAYOUT=$(TIMING_TILE_START_LAYOUT) FLOORPLAN_RESULTS=$(TIMING_OUTLINE)/router_tile_start.tsv)
	@$(call timing_openroad,floorplan_figures.tcl,$(TIMING_OUTLINE)/router_tile.log,\
	  FLOORPLAN_LAYOUT=$(TIMING_TILE_LAYOUT) FLOORPLAN_RESULTS=$(TIMING_OUTLINE)/router_tile.tsv)
	@$(call timing_openroad,floorplan_figures.tcl,$(TIMING_OUTLINE)/network_complex.log,\
	  FLOORPLAN_LAYOUT=$(TIMING_COMPLEX_LAYOUT) FLOORPLAN_RESULTS=$(TIMING_OUTLINE)/network_complex.tsv)
	$(TIMING_VERDICT) floorplan --tiles $(TIMING_TILES) \
	  --start-pct $(TIMING_START_UTIL_PCT) --start-tolerance $(TIMING_START_UTIL_TOL) \
	  --channel-um $(TIMING_CHANNEL_UM) --aspect $(TIMING_ASPECT) \
	  $(TIMING_OUTLINE)/router_tile_start.tsv $(TIMING_OUTLINE)/router_tile.tsv $(TIMING_OUTLINE)/network_complex.tsv

# Diagnostic: the mean clock arrival of the top's and the tiles' registers
# in the flat complex at FF, against which the SDC sets the port budgets
timing-mean-arrival:
	@mkdir -p $(TIMING_BUILD)
	env TIMING_LIBS="$(TIMING_LIBS_FF)" TIMING_TILE_NETLIST=$(TIMING_TILE_NETLIST) \
	  TIMING_COMPLEX_NETLIST=$(TIMING_COMPLEX_NETLIST) TIMING_TILE_SPEF=$(TIMING_TILE_SPEF_FF) \
	  TIMING_COMPLEX_SPEF=$(TIMING_COMPLEX_SPEF_FF) TIMING_SDC=$(TIMING_SDC_func) TIMING_ROOT=$(ROOT) \
	  TIMING_RESULTS=$(TIMING_BUILD)/mean_arrival_FF.tsv \
	  sta -no_splash -no_init -threads $(TIMING_THREADS) -exit $(TIMING_DIR)/mean_arrival.tcl \
	  > $(TIMING_BUILD)/mean_arrival_FF.log 2>&1 || { tail -n 5 $(TIMING_BUILD)/mean_arrival_FF.log; exit 1; }
	@cat $(TIMING_BUILD)/mean_arrival_FF.tsv

# ------------------------------------------------------------------
# Placement estimates
# ------------------------------------------------------------------
timing-estimated-views:
	@mkdir -p $(TIMING_ESTIMATED)
	@$(call timing_openroad,estimate_views.tcl,$(TIMING_ESTIMATED)/router_tile.log,\
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_LIBS="$(TIMING_LIBS_SS)" VIEW_ODB=$(TIMING_ESTIMATE_TILE_ODB) \
	  VIEW_NETLIST=$(TIMING_ESTIMATED)/router_tile.v VIEW_SPEF=$(TIMING_ESTIMATED)/router_tile.spef)
	@$(call timing_openroad,estimate_views.tcl,$(TIMING_ESTIMATED)/network_complex.log,\
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TIMING_LIBS="$(TIMING_LIBS_SS)" VIEW_ODB=$(TIMING_ESTIMATE_COMPLEX_ODB) \
	  VIEW_NETLIST=$(TIMING_ESTIMATED)/network_complex.v VIEW_SPEF=$(TIMING_ESTIMATED)/network_complex.spef)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# Every case must fail its check with the reason named after it, and the
# small design itself must pass.
TIMING_TINY      := $(ROOT)/tests/cases/timing_tiny
TIMING_PLAN      := $(ROOT)/tests/cases/timing_floorplan
TIMING_TINY_ARGS := TIMING_TILE_NETLIST=$(TIMING_TINY)/router_tile.v \
                    TIMING_COMPLEX_NETLIST=$(TIMING_TINY)/network_complex.v \
                    TIMING_TILE_SPEF_SS=$(TIMING_TINY)/router_tile.spef \
                    TIMING_TILE_SPEF_FF=$(TIMING_TINY)/router_tile.spef \
                    TIMING_COMPLEX_SPEF_SS=$(TIMING_TINY)/network_complex.spef \
                    TIMING_COMPLEX_SPEF_FF=$(TIMING_TINY)/network_complex.spef \
                    TIMING_SDC_func=$(TIMING_TINY)/func.sdc \
                    TIMING_SDC_shift=$(TIMING_TINY)/shift.sdc
TIMING_PLAN_ARGS := TIMING_TILE_START_LAYOUT=$(TIMING_PLAN)/router_tile.def \
                    TIMING_TILE_LAYOUT=$(TIMING_PLAN)/router_tile.def \
                    TIMING_COMPLEX_LAYOUT=$(TIMING_PLAN)/network_complex.def \
                    TIMING_EXTRA_LEFS=$(TIMING_PLAN)/router_tile.lef

define timing_case
	@$(MAKE) --no-print-directory -f $(ROOT)/Makefile $(2) TIMING_BUILD=$(TIMING_BUILD)/cases/$(1) $(4) \
	  > $(TIMING_BUILD)/cases/$(1).log 2>&1; status=$$?; \
	if [ -z "$(3)" ]; then \
	  [ $$status -eq 0 ] || { echo "case $(1): $(2) fails on the good design"; exit 1; }; \
	  echo "case $(1): $(2) passes"; \
	else \
	  [ $$status -ne 0 ] || { echo "case $(1): $(2) passed"; exit 1; }; \
	  grep -q -- "$(3)" $(TIMING_BUILD)/cases/$(1).log || { echo "case $(1): no '$(3)' in its log"; exit 1; }; \
	  echo "case $(1): $(2) fails with '$(3)'"; \
	fi
endef

.PHONY: check-timing-cases
check-timing-cases:
	@mkdir -p $(TIMING_BUILD)/cases
	$(call timing_case,good,check-flat-timing check-skew,,$(TIMING_TINY_ARGS))
	$(call timing_case,setup,check-flat-timing,func SS: setup misses,\
	  $(TIMING_TINY_ARGS) TIMING_SDC_func=$(TIMING_TINY)/func_setup_miss.sdc)
	$(call timing_case,hold,check-flat-timing,func FF: hold misses,\
	  $(TIMING_TINY_ARGS) TIMING_SDC_func=$(TIMING_TINY)/func_hold_miss.sdc)
	$(call timing_case,partial,check-flat-timing,loaded drivers without parasitics,\
	  $(TIMING_TINY_ARGS) TIMING_TILE_SPEF_SS=$(TIMING_TINY)/router_tile_partial.spef)
	$(call timing_case,absent,check-flat-timing,absent.spef: No such file,\
	  $(TIMING_TINY_ARGS) TIMING_TILE_SPEF_FF=$(TIMING_TINY)/absent.spef)
	$(call timing_case,complex_skew,check-skew,across the complex,\
	  $(TIMING_TINY_ARGS) TIMING_COMPLEX_NETLIST=$(TIMING_TINY)/network_complex_skewed.v \
	  TIMING_COMPLEX_SPEF_SS=$(TIMING_TINY)/network_complex_skewed.spef \
	  TIMING_COMPLEX_SPEF_FF=$(TIMING_TINY)/network_complex_skewed.spef)
	$(call timing_case,tile_skew,check-skew,tile\[0\].router: spread,\
	  $(TIMING_TINY_ARGS) TIMING_TILE_NETLIST=$(TIMING_TINY)/router_tile_skewed.v \
	  TIMING_TILE_SPEF_SS=$(TIMING_TINY)/router_tile_skewed.spef \
	  TIMING_TILE_SPEF_FF=$(TIMING_TINY)/router_tile_skewed.spef)
	$(call timing_case,slvt,check-slvt,router_tile: SLVT 40.0%,$(TIMING_PLAN_ARGS))
	$(call timing_case,outline,check-utilization,complex aspect 2.00,$(TIMING_PLAN_ARGS))
