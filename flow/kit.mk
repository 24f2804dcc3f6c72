# LIBRARIES AND VIEWS
ASAP7 := $(FLOW_HOME)/platforms/asap7
NLDM := $(ASAP7)/lib/NLDM
kit_libs = $(NLDM)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SYNTH_LIBS := $(call kit_libs,LVT,SS)
PNR_LIBS := $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS)
FAST_LIBS := $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF)
TYPICAL_LIBS := $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT)
MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_128x64.lib
SYNTH_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_128x64.lef
PNR_LEFS := $(SYNTH_LEFS) $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Flops without a scan twin, latches, scan flops and clock gates stay out of synthesis, as do the
# platform's small sizes.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
# Layout frees the HB delay cells for hold repair, and lets scan flops be resized.
PNR_DONT_USE := $(filter-out HB%,$(shell zcat -f $(NLDM)/asap7sc7p5t_*_[LS]*VT_SS_*.lib* | \
  sed -n 's/^\s*cell\s*(\(\S*x1\?p[0-9]*\S*_ASAP7_75t_S\?L\))\s*{.*/\1/p' | sort -u)) \
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* ICG*
