# RELEASE 2.0.1: RELEASE 2.0 WITH ITS LEF MENDED
# Release 2.0's layout and GDS as released. The abstract writer repeats the 66 M9 straps of VDD and VSS as M9
# obstructions, so a top strap joining a pin reads as a short at sign-off. Release 2.0.1 writes the LEF
# without them and takes every other view from release 2.0. Its views are in build/x8/views-2.0.1, and the
# package rules see them through the link views in build/x8/release-2.0.1.
X8_201 := $(X8)/release-2.0.1
X8_201_VIEWS := $(X8)/views-2.0.1
X8_201_CHECKS := $(X8_201)/checks
X8_201_COPIED := ifs.gds ifs.v $(foreach corner,$(VIEW_CORNERS),ifs_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),ifs_$(mode).sdc) $(foreach pair,$(VIEW_PAIRS),ifs_$(pair).sdc ifs_$(pair).lib)
LEF_OBSTRUCTIONS := python3 scripts/lef_obstructions.py

# LEF WITHOUT SUPPLY OBSTRUCTIONS
# With IFS_LEF_SUPPLY_PINS_FREE set, every OBS rectangle lying inside a supply pin's rectangle of its layer is
# taken out of the abstract. Unset, the abstract is the LEF.
# $(1) database, $(2) LEF
define view_lef
IFS_IN=$(1) IFS_LEF=$(2).abstract $(PNR_RUN) flow/write_views.tcl >$(2).log 2>&1 || (tail $(2).log; exit 1)
$(if $(IFS_LEF_SUPPLY_PINS_FREE),$(LEF_OBSTRUCTIONS) mend $(2).abstract $(2),cp $(2).abstract $(2))
endef

# VIEWS
.PHONY: x8-views-2.0.1 x8-201-lef-check x8-201-lef-check-fail x8-201-signoff-run
x8-views-2.0.1: x8-views
	$(MAKE) --no-print-directory $(X8_201_VIEWS)/ifs.lef $(addprefix $(X8_201_VIEWS)/,$(X8_201_COPIED))
	mkdir -p $(X8_201) && ln -sfn ../views-2.0.1 $(X8_201)/views

$(addprefix $(X8_201_VIEWS)/,$(X8_201_COPIED)): $(X8_201_VIEWS)/%: $(X8)/views/%
	mkdir -p $(@D) && cp $< $@

$(X8_201_VIEWS)/ifs.lef: IFS_LEF_SUPPLY_PINS_FREE = 1
$(X8_201_VIEWS)/ifs.lef: $(X8_RESULTS)/6_final.odb flow/write_views.tcl scripts/lef_obstructions.py
	mkdir -p $(@D)
	$(call view_lef,$<,$@)

# LEF CHECK
# The abstract written here must be release 2.0's LEF exactly, and the mended LEF must differ from it only by
# the 66 M9 straps.
x8-201-lef-check: x8-views-2.0.1
	mkdir -p $(X8_201_CHECKS)
	cmp $(X8_201_VIEWS)/ifs.lef.abstract $(X8)/views/ifs.lef
	$(LEF_OBSTRUCTIONS) check $(X8_201_VIEWS)/ifs.lef --reference $(X8)/views/ifs.lef --dropped M9=66 \
	  >$(X8_201_CHECKS)/lef.txt || (cat $(X8_201_CHECKS)/lef.txt; exit 1)
	cat $(X8_201_CHECKS)/lef.txt

# The check is seen to fail on release 2.0's LEF, and the script on a LEF cut short inside its obstructions.
x8-201-lef-check-fail: x8-views
	mkdir -p $(X8_201_CHECKS)/bad
	! $(LEF_OBSTRUCTIONS) check $(X8)/views/ifs.lef --reference $(X8)/views/ifs.lef --dropped M9=66 \
	  >$(X8_201_CHECKS)/bad/release-2.0.txt
	grep -x 'OBS shapes overlapping a supply pin: 66' $(X8_201_CHECKS)/bad/release-2.0.txt
	grep -m1 '^FAIL ifs OBS M9 .* overlaps supply pin shape' $(X8_201_CHECKS)/bad/release-2.0.txt
	grep '^LEF OBS CHECK FAIL' $(X8_201_CHECKS)/bad/release-2.0.txt
	sed '/^  OBS/q' $(X8)/views/ifs.lef >$(X8_201_CHECKS)/bad/cut.lef
	! $(LEF_OBSTRUCTIONS) mend $(X8_201_CHECKS)/bad/cut.lef $(X8_201_CHECKS)/bad/cut.mended.lef \
	  2>$(X8_201_CHECKS)/bad/cut.txt
	grep 'file ends inside OBS' $(X8_201_CHECKS)/bad/cut.txt

# PACKAGE
$(eval $(call package_rules,2.0.1,$(X8_201),x8-views-2.0.1))

# SIGN-OFF
x8-201-signoff-run: x8-src package-2.0.1
	$(X8_MAKE) final
	signoff run signoff/ifs_x8_201.toml --out build/signoff/ifs_x8_201

X8_201_TARGETS = package-check-2.0.1 package-check-fail-2.0.1 x8-201-lef-check x8-201-lef-check-fail \
  x8-201-signoff-run
