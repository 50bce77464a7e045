# flat timing of the cluster: each tile instance takes the tile's routed
# netlist and parasitics in place of its views, in one session for each mode,
# corner and speed grade; a negative slack or a missing figure fails
CLUSTER_BUILD ?= build/xch_cluster
flat_build := build/flat_timing

# netlists and parasitics
# always those that the 1.125 GHz sign-off of each level wrote for the layout
# in the build, which make signoff runs before flat timing. The flow's own
# extraction of the cluster gives other figures on the same layout, and a
# choice between the two by file dates made the result depend on which runs
# had been made before (run c16). A sign-off folder of another layout stops
# the session, and so does a missing file.
FLAT_TILE_SIGNOFF ?= build/signoff/xch_tile
FLAT_CLUSTER_SIGNOFF ?= build/signoff/xch_cluster

flat_signoff_files = $(foreach folder,$(FLAT_CLUSTER_SIGNOFF) $(FLAT_TILE_SIGNOFF),$(folder)/layout/final.v $(folder)/parasitics/$(1).spef)

same_layout = cmp -s $(1)/layout/final.def $(2)/final.def || \
                { echo "$(1) does not hold the sign-off of $(2)/final.def: run that level's whole sign-off on this layout"; exit 1; }
check_layouts = $(call same_layout,$(FLAT_CLUSTER_SIGNOFF),$(CLUSTER_BUILD)); $(call same_layout,$(FLAT_TILE_SIGNOFF),$(TILE_BUILD))

$(sort $(call flat_signoff_files,SS) $(call flat_signoff_files,FF) $(foreach folder,$(FLAT_CLUSTER_SIGNOFF) $(FLAT_TILE_SIGNOFF),$(folder)/layout/final.def)):
	@echo "no sign-off file $@: run the whole sign-off of its level on this layout first"; exit 1

$(flat_build):
	mkdir -p $@

# sessions
# func at each grade, set here whatever the environment holds; shift once,
# since its constraints have only scan_clk at 10 ns, which is the same at
# both grades. Shift runs without XCH_GRADE, so a shift constraint that came
# to depend on the grade stops the session.
flat_grades := 1125 1250
flat_corners := SS FF

define flat_session
$(flat_build)/$(1).txt: $(call flat_signoff_files,$(3)) $(foreach folder,$(FLAT_CLUSTER_SIGNOFF) $(FLAT_TILE_SIGNOFF),$(folder)/layout/final.def) \
                        $(CLUSTER_BUILD)/final.def $(TILE_BUILD)/final.def \
                        constraints/xch_cluster.$(2).sdc flow/common/flat_timing.tcl flow/common/kit.tcl | $(flat_build)
	$$(check_layouts)
	$(4) CLUSTER_NETLIST=$$(word 1,$$^) CLUSTER_PARASITICS=$$(word 2,$$^) TILE_NETLIST=$$(word 3,$$^) TILE_PARASITICS=$$(word 4,$$^) \
	  $$(call time_flat,$(2),$(3),constraints/xch_cluster.$(2).sdc,$$@)
endef
$(foreach grade,$(flat_grades),$(foreach corner,$(flat_corners),\
  $(eval $(call flat_session,func_$(grade)_$(corner),func,$(corner),XCH_GRADE=$(grade)))))
$(foreach corner,$(flat_corners),$(eval $(call flat_session,shift_$(corner),shift,$(corner),env -u XCH_GRADE)))

flat_shift := $(foreach corner,$(flat_corners),$(flat_build)/shift_$(corner).txt)
flat_1125 := $(foreach corner,$(flat_corners),$(flat_build)/func_1125_$(corner).txt) $(flat_shift)
flat_1250 := $(foreach corner,$(flat_corners),$(flat_build)/func_1250_$(corner).txt) $(flat_shift)
flat_both := $(filter-out $(flat_shift),$(flat_1125) $(flat_1250)) $(flat_shift)

# verdict
# setup at SS and hold at both corners in every mode, each at zero or more,
# with every register clocked; the layouts are compared again, since a
# summary can be newer than a sign-off run of another layout
flat_verdict = awk '$$1 == "corner" { corner[FILENAME] = $$2 } \
                 $$1 ~ /_ps$$/ { seen[FILENAME, $$1] = 1; print FILENAME ": " $$1 " " $$2; if ($$2 < 0) failed = 1 } \
                 $$1 == "unclocked_registers" && $$2 > 0 { print FILENAME ": " $$2 " registers untimed"; failed = 1 } \
                 $$1 == "seconds" { ended[FILENAME] = 1 } \
                 END { for (i = 1; i < ARGC; i++) { file = ARGV[i]; \
                         if (!ended[file] || !seen[file, "hold_wns_ps"] || (corner[file] == "SS" && !seen[file, "setup_wns_ps"])) { \
                           print file ": incomplete"; failed = 1 } } \
                       if (failed) print "flat timing $(1): FAIL"; else print "flat timing $(1): pass"; exit failed }' $(2)

.PHONY: flat-timing flat-timing-1125 flat-timing-1250
flat-timing-1125: $(flat_1125)
	$(check_layouts)
	$(call flat_verdict,1125,$^)

flat-timing-1250: $(flat_1250)
	$(check_layouts)
	$(call flat_verdict,1250,$^)

# both grades, each judged on its own, so a miss of one leaves the other's
# verdict printed
flat-timing: $(flat_both)
	$(check_layouts)
	status=0; \
	$(call flat_verdict,1125,$(flat_1125)) || status=1; \
	$(call flat_verdict,1250,$(flat_1250)) || status=1; \
	exit $$status

# spine's share of each tile pin group at SS, on the flow's extraction and on
# the sign-off's, from which the tile's port budgets are derived
budget_build := build/tile_budgets

$(budget_build)/flow.txt: $(CLUSTER_BUILD)/final.v $(CLUSTER_BUILD)/final.spef $(TILE_BUILD)/final.v $(TILE_BUILD)/final.spef \
                          flow/xch_cluster/tile_budgets.tcl constraints/xch_cluster.func.sdc
	mkdir -p $(@D)
	BUDGET_CORNER=SS BUDGET_SUMMARY=$@ CLUSTER_NETLIST=$(word 1,$^) CLUSTER_PARASITICS=$(word 2,$^) \
	  TILE_NETLIST=$(word 3,$^) TILE_PARASITICS=$(word 4,$^) \
	  $(STA) -no_splash -threads 4 -exit flow/xch_cluster/tile_budgets.tcl > $(@:.txt=.log) 2>&1 || { tail -30 $(@:.txt=.log); exit 1; }

$(budget_build)/signoff.txt: $(call flat_signoff_files,SS) flow/xch_cluster/tile_budgets.tcl constraints/xch_cluster.func.sdc
	mkdir -p $(@D)
	$(check_layouts)
	BUDGET_CORNER=SS BUDGET_SUMMARY=$@ CLUSTER_NETLIST=$(word 1,$^) CLUSTER_PARASITICS=$(word 2,$^) \
	  TILE_NETLIST=$(word 3,$^) TILE_PARASITICS=$(word 4,$^) \
	  $(STA) -no_splash -threads 4 -exit flow/xch_cluster/tile_budgets.tcl > $(@:.txt=.log) 2>&1 || { tail -30 $(@:.txt=.log); exit 1; }

.PHONY: tile-budgets
tile-budgets: $(budget_build)/flow.txt $(budget_build)/signoff.txt
	paste $^
