# the cluster's hand-off to the chip top, from its final database
ifeq ($(BLOCK),xch_cluster)
handoff_dir := $(BUILD)/handoff
views_dir := $(BUILD)/views
VIEW_THREADS ?= 4
# the IR map is that of the 1.25 GHz grade, whose peak exchange draws the
# most current
SIGNOFF_IR_DIR ?= build/signoff/xch_cluster_1250/ir
TILE_SIGNOFF_IR_DIR ?= build/signoff/xch_tile_1250/ir
TCLSH ?= tclsh
handoff_corners := SS TT FF

# speed grades
# the functional constraints of each grade are resolved and timed on their
# own, under the hand-off name of the grade's sign-off configuration; the
# shift constraints read no grade and serve both, and the Liberty views,
# which hold no period, are written once (checked below)
handoff_grades := 1125 1250
handoff_name_1125 := xch_cluster
handoff_name_1250 := xch_cluster_1250
handoff_sets := $(foreach grade,$(handoff_grades),$(handoff_name_$(grade)).func) xch_cluster.shift
handoff_grade_of = $(if $(filter %.shift,$(1)),,$(lastword $(foreach grade,$(handoff_grades),$(if $(filter $(handoff_name_$(grade)).func,$(1)),$(grade)))))
view_grade := 1125

handoff_views := $(foreach corner,$(handoff_corners),$(handoff_dir)/xch_cluster_$(corner).lib) \
                 $(handoff_dir)/xch_cluster.lef $(handoff_dir)/xch_cluster.v
handoff_constraints := $(foreach set,$(handoff_sets),$(foreach corner,$(handoff_corners),$(handoff_dir)/$(set).$(corner).sdc))
handoff_files := $(handoff_views) $(handoff_constraints) $(handoff_dir)/xch_cluster.gds $(handoff_dir)/xch_cluster.spef \
                 $(handoff_dir)/xch_cluster.grid.txt $(handoff_dir)/xch_cluster.ir.txt $(handoff_dir)/xch_cluster.scan_chains.txt
handoff_checks := $(views_dir)/abstract_check.txt $(views_dir)/abstract_check_moved_pin.txt $(views_dir)/views_by_grade.txt \
                  $(views_dir)/constraints.txt $(views_dir)/boundary.txt $(views_dir)/monitor.txt

.PHONY: handoff abstract-check handoff-timing
handoff: $(handoff_files) $(handoff_checks)

$(handoff_dir) $(views_dir):
	mkdir -p $@

$(BUILD)/final.spef: $(BUILD)/final.odb ;

# timing views, one session a corner, then the abstract and the netlist
view_inputs := $(BUILD)/final.odb $(BUILD)/final.spef flow/xch_cluster/views.tcl $(cluster_stage_inputs)
write_view = XCH_GRADE=$(1) VIEW_CORNER=$(2) VIEW_LIBRARY=$(3) VIEW_THREADS=$(VIEW_THREADS) $(call lay_out,$(4),views)

$(handoff_dir)/xch_cluster_%.lib: $(view_inputs) $(TILE_BUILD)/views/xch_tile_%.lib | $(handoff_dir) $(views_dir)
	$(call write_view,$(view_grade),$*,$@,views_$*)

$(handoff_dir)/xch_cluster.lef $(handoff_dir)/xch_cluster.v: $(handoff_dir)/xch_cluster_SS.lib ;

# the views again at the other grade; every number must agree within
# 0.01 ps and every other word exactly, so one set serves both grades
$(views_dir)/xch_cluster_1250_%.lib: $(view_inputs) $(TILE_BUILD)/views/xch_tile_%.lib | $(views_dir)
	$(call write_view,1250,$*,$@,views_1250_$*)

$(views_dir)/views_by_grade.txt: $(foreach corner,$(handoff_corners),$(handoff_dir)/xch_cluster_$(corner).lib \
                                   $(views_dir)/xch_cluster_1250_$(corner).lib) flow/xch_cluster/compare_views.tcl
	$(TCLSH) flow/xch_cluster/compare_views.tcl 0.01 $(foreach corner,$(handoff_corners),$(handoff_dir)/xch_cluster_$(corner).lib \
	  $(views_dir)/xch_cluster_1250_$(corner).lib) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

# layout and parasitics as the flow holds them
$(handoff_dir)/xch_cluster.gds: $(BUILD)/final.gds | $(handoff_dir)
	cp $< $@

$(handoff_dir)/xch_cluster.spef: $(BUILD)/final.spef | $(handoff_dir)
	cp $< $@

# abstract against the layout
# the check must pass on the abstract and fail on a copy with one pin moved
# onto a VSS strap; the layout must hold the eight tiles merged
abstract-check: $(views_dir)/abstract_check.txt $(views_dir)/abstract_check_moved_pin.txt

abstract_check = $(PYTHON_EXE) checks/abstract_check.py --lef $(1) --gds $(BUILD)/final.gds --def $(BUILD)/final.def \
                   --block xch_tile 8 $(TILE_BUILD)/final.def

$(views_dir)/abstract_check.txt: $(handoff_dir)/xch_cluster.lef $(BUILD)/final.gds $(BUILD)/final.def $(TILE_BUILD)/final.def \
                                 checks/abstract_check.py | $(views_dir)
	$(call abstract_check,$<) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@

$(views_dir)/moved_pin.lef: $(handoff_dir)/xch_cluster.lef tests/cases/moved_pin_lef.py | $(views_dir)
	$(PYTHON_EXE) tests/cases/moved_pin_lef.py $< $@

$(views_dir)/abstract_check_moved_pin.txt: $(views_dir)/moved_pin.lef $(BUILD)/final.gds $(BUILD)/final.def $(TILE_BUILD)/final.def \
                                           checks/abstract_check.py
	if $(call abstract_check,$<) > $@.part; then cat $@.part; echo "the abstract check passed a moved pin"; exit 1; fi
	grep -F 'mon_site_ctl[0] on M6' $@.part || { cat $@.part; echo "the abstract check did not name the moved pin"; exit 1; }
	mv $@.part $@

# constraints of each grade, mode and corner
# resolved in a timing of the hand-off netlist and parasitics, in the timer
# that sign-off runs, which also writes them back as it read them; both are
# then timed in fresh sessions, and the resolved ones must give each port
# group's worst slack within 1 ps of the ones as read. The Liberty view of
# each corner is timed with the resolved functional ones of each grade in a
# top of its own. Every session gets its grade on the command line, and the
# shift ones an empty grade, which the functional constraints refuse.
handoff_timing = XCH_GRADE=$(6) HANDOFF_MODEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_DIR=$(handoff_dir) \
                   HANDOFF_SUMMARY=$(4) TILE_VIEWS=$(TILE_BUILD)/views HANDOFF_TOP=$(4:.txt=.top.v) $(5) \
                   $(STA) -no_splash -threads 4 -exit flow/xch_cluster/handoff_timing.tcl > $(4:.txt=.log) 2>&1 || { tail -30 $(4:.txt=.log); exit 1; }
handoff_timing_inputs := $(handoff_dir)/xch_cluster.v $(handoff_dir)/xch_cluster.spef flow/xch_cluster/handoff_timing.tcl \
                         flow/xch_cluster/port_groups.tcl flow/common/kit.tcl

define handoff_set_corner
$(handoff_dir)/$(1).$(2).sdc: $(handoff_dir)/xch_cluster.v $(handoff_dir)/xch_cluster.spef $(TILE_BUILD)/views/xch_tile_$(2).lib \
                              constraints/xch_cluster.$(3).sdc flow/xch_cluster/handoff_sdc.tcl flow/common/kit.tcl \
                              | $(handoff_dir) $(views_dir)
	XCH_GRADE=$(4) SDC_MODE=$(3) SDC_CORNER=$(2) HANDOFF_DIR=$(handoff_dir) SDC_OUT=$$@ SDC_WRITTEN=$(views_dir)/$(1).$(2).written.sdc \
	  TILE_VIEWS=$(TILE_BUILD)/views $(STA) -no_splash -threads 4 -exit flow/xch_cluster/handoff_sdc.tcl \
	  > $(views_dir)/handoff_sdc_$(1).$(2).log 2>&1 || { tail -30 $(views_dir)/handoff_sdc_$(1).$(2).log; exit 1; }
	touch $(views_dir)/$(1).$(2).written.sdc

$(views_dir)/$(1).$(2).written.sdc: $(handoff_dir)/$(1).$(2).sdc ;

$(views_dir)/$(1).$(2).read.txt: $(views_dir)/$(1).$(2).written.sdc $(handoff_timing_inputs) $(TILE_BUILD)/views/xch_tile_$(2).lib
	$$(call handoff_timing,netlist,$(2),$$<,$$@,,$(4))

$(views_dir)/$(1).$(2).resolved.txt: $(handoff_dir)/$(1).$(2).sdc $(views_dir)/$(1).$(2).read.txt \
                                     $(handoff_timing_inputs) $(TILE_BUILD)/views/xch_tile_$(2).lib
	$$(call handoff_timing,netlist,$(2),$$<,$$@,HANDOFF_MATCH=$(views_dir)/$(1).$(2).read.txt,$(4))

$(views_dir)/$(1).$(2).view.txt: $(handoff_dir)/$(1).$(2).sdc $(handoff_dir)/xch_cluster_$(2).lib $(handoff_timing_inputs)
	$$(call handoff_timing,view,$(2),$$<,$$@,,$(4))
endef
$(foreach set,$(handoff_sets),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_set_corner,$(set),$(corner),$(lastword $(subst ., ,$(set))),$(call handoff_grade_of,$(set))))))

# tables
# worst slack of each port group by grade, mode and corner with the
# constraints as read, then as resolved, on the hand-off netlist (boundary
# paths), and on the Liberty view of the corner; a negative slack is a
# figure like any other, and only a line that is not one stops the rule
handoff_table = awk 'BEGIN { print "\# generated by flow/xch_cluster/handoff.mk from the timing of the hand-off constraints"; \
                             print "\# grade mode corner group, then setup and hold slack (ps) $(2); both: the shift constraints serve both grades" } \
                  FNR == 1 { file = FILENAME; sub(/.*\//, "", file); split(file, name, "."); \
                             grade = name[2] == "shift" ? "both" : name[1] == "$(handoff_name_1250)" ? "1250" : name[1] == "$(handoff_name_1125)" ? "1125" : ""; \
                             if (grade == "") { print FILENAME ": no grade of the hand-off" > "/dev/stderr"; exit 1 } \
                             key_head = grade " " name[2] " " name[3] } \
                  /^[a-z]/ { if (NF != 3) { print FILENAME ":" FNR ": unparsed line" > "/dev/stderr"; exit 1 } \
                             key = key_head " " $$1; if (!(key in row)) order[++rows] = key; row[key] = row[key] " " $$2 " " $$3 } \
                  END { for (i = 1; i <= rows; i++) { if (split(row[order[i]], fields, " ") != $(3)) { \
                          print order[i] ": figures missing" > "/dev/stderr"; exit 1 } \
                        print order[i] row[order[i]] } }' $(1)

handoff-timing: $(views_dir)/constraints.txt $(views_dir)/boundary.txt $(views_dir)/monitor.txt

$(views_dir)/constraints.txt: $(foreach set,$(handoff_sets),$(foreach corner,$(handoff_corners),\
                                $(foreach kind,read resolved,$(views_dir)/$(set).$(corner).$(kind).txt)))
	$(call handoff_table,$^,as read and as resolved,4) > $@.part
	mv $@.part $@

$(views_dir)/boundary.txt: $(foreach grade,$(handoff_grades),$(foreach corner,$(handoff_corners),\
                             $(foreach kind,read view,$(views_dir)/$(handoff_name_$(grade)).func.$(corner).$(kind).txt)))
	$(call handoff_table,$^,on the hand-off netlist and on the Liberty view,4) > $@.part
	mv $@.part $@

# monitor lines
# each line's delay from port to port on the netlist with the constraints as
# read, against its bound, in every grade, mode and corner
$(views_dir)/monitor.txt: $(foreach set,$(handoff_sets),$(foreach corner,$(handoff_corners),$(views_dir)/$(set).$(corner).read.txt))
	awk 'BEGIN { print "# generated by flow/xch_cluster/handoff.mk from the timing of the hand-off constraints as read"; \
	             print "# grade mode corner from to delay_ps bound_ps" } \
	  FNR == 1 { file = FILENAME; sub(/.*\//, "", file); split(file, name, "."); \
	             grade = name[2] == "shift" ? "both" : name[1] == "$(handoff_name_1250)" ? "1250" : "1125" } \
	  NF != 4 || $$3 !~ /^-?[0-9.]+$$/ || $$4 !~ /^-?[0-9.]+$$/ { print FILENAME ":" FNR ": unparsed line" > "/dev/stderr"; exit 1 } \
	  { print grade, name[2], name[3], $$1, $$2, $$3, $$4; lines++ } \
	  END { if (lines != 16 * $(words $^)) { print "monitor lines missing" > "/dev/stderr"; exit 1 } }' \
	  $(patsubst %.txt,%.monitor,$^) > $@.part
	mv $@.part $@

$(handoff_dir)/xch_cluster.grid.txt: $(BUILD)/final.odb flow/xch_cluster/grid.tcl | $(handoff_dir)
	$(call lay_out,grid)

# IR map
# the cluster's voltage maps at its tiles' pins and in the spine, plus the
# tile's own maps at each of the eight copies; both whole sign-off runs must
# have judged the layouts handed off
$(SIGNOFF_IR_DIR)/%.voltage.csv $(TILE_SIGNOFF_IR_DIR)/%.voltage.csv:
	@echo "no sign-off voltage map $@: run the whole sign-off of its level on this layout first"; exit 1

$(handoff_dir)/xch_cluster.ir.txt: $(foreach net,VDD VSS,$(SIGNOFF_IR_DIR)/$(net).voltage.csv $(TILE_SIGNOFF_IR_DIR)/$(net).voltage.csv) \
                                   $(BUILD)/final.def $(TILE_BUILD)/final.def flow/xch_cluster/ir_map.tcl | $(handoff_dir)
	$(TCLSH) flow/xch_cluster/ir_map.tcl $(BUILD)/final.def $(TILE_BUILD)/final.def $(SIGNOFF_IR_DIR) $(TILE_SIGNOFF_IR_DIR) $@

# excerpts
# the figures that the integration notes quote, taken from the reports above
# into doc/handoff, each naming the run that made the reports; RUN has no
# default, so no excerpt can name a run by accident
excerpt_reports := $(handoff_dir)/xch_cluster.ir.txt $(handoff_dir)/xch_cluster.grid.txt $(handoff_constraints) \
                   $(views_dir)/boundary.txt $(views_dir)/constraints.txt $(views_dir)/monitor.txt \
                   $(views_dir)/abstract_check.txt $(views_dir)/views_by_grade.txt

.PHONY: excerpts
excerpts: $(excerpt_reports) flow/xch_cluster/excerpts.tcl
	$(if $(RUN),,$(error RUN must name the run whose reports the excerpts quote, for example RUN=g1))
	$(TCLSH) flow/xch_cluster/excerpts.tcl $(RUN) $(BUILD) doc/handoff

# chain order
# the tiles' chains, which checks/scan.mk places at scan_in[7t] to
# scan_in[7t+6] of tile t, then the spine's as the layout traced them; a
# line that is not a chain input and a flop, a gap in the chain numbers, a
# chain from two files or a flop named twice stops the rule
chain_files := $(foreach spec,$(scan_chains_xch_cluster),\
                 prefix=$(word 2,$(subst :, ,$(spec)))/ offset=$(word 3,$(subst :, ,$(spec))) $(word 1,$(subst :, ,$(spec)))) \
               prefix= offset=0 $(BUILD)/scan_chains.txt

$(handoff_dir)/xch_cluster.scan_chains.txt: $(BUILD)/scan_chains.txt $(TILE_BUILD)/scan_chains.txt | $(handoff_dir)
	awk 'BEGIN { last = -1; print "# generated by flow/xch_cluster/handoff.mk from the chain files of the tile and the spine"; \
	             print "# chain, position from scan_in (1 first), flop; / ends a tile instance, and scan_out follows the last flop" } \
	  NF != 2 || $$1 !~ /^scan_in\[[0-9]+\]$$/ { print FILENAME ":" FNR ": unparsed line" > "/dev/stderr"; exit 1 } \
	  { chain = substr($$1, 9, length($$1) - 9) + offset; flop = prefix $$2; source = FILENAME (prefix == "" ? "" : " for " substr(prefix, 1, length(prefix) - 1)) } \
	  chain != last && chain != last + 1 { print FILENAME ":" FNR ": chain " chain " follows chain " last > "/dev/stderr"; exit 1 } \
	  chain in owner && owner[chain] != source { print FILENAME ":" FNR ": chain " chain " also comes from " owner[chain] > "/dev/stderr"; exit 1 } \
	  flop in seen { print FILENAME ":" FNR ": " flop " stands twice" > "/dev/stderr"; exit 1 } \
	  { owner[chain] = source; seen[flop] = 1; last = chain; print chain, ++position[chain], flop }' $(chain_files) > $@.part
	mv $@.part $@
endif
