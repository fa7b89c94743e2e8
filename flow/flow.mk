# PLATFORM
ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

FLOW_DIR      := $(ROOT)/flow
FLOW_SETTINGS := $(FLOW_DIR)/settings
FLOW_THREADS  ?= 4

# one corner's standard-cell Liberty, every Vt that synthesis mixes
asap7_cell_libs = $(foreach vt,L R SL, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

FLOW_MACROS    := fakeregfile_128x64 fakeregfile_64x64
FLOW_TECH_LEF  := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
FLOW_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(FLOW_MACROS),$(ASAP7_LEF)/$(macro).lef)

# the fakeregfile views are single-corner, so every corner reads the same file
FLOW_MACRO_LIBS := $(foreach macro,$(FLOW_MACROS),$(ASAP7_LIB)/$(macro).lib)
FLOW_SLOW_LIBS  := $(call asap7_cell_libs,SS) $(FLOW_MACRO_LIBS)
FLOW_FAST_LIBS  := $(call asap7_cell_libs,FF) $(FLOW_MACRO_LIBS)

# the router, named only in the tool fragment
FLOW_PNR = $(if $(PNR),$(PNR) -threads $(FLOW_THREADS) -no_splash -exit,$(error PNR is not set: the tool fragment names the router))

# pictures and checks use the open OpenROAD, which reads DEF only
FLOW_OPENROAD ?= openroad

# ImageMagick writes the time into tIME and date:* text chunks. They are left
# out, so that an unchanged layout gives a byte-identical picture.
FLOW_PNG_OPTIONS := -define png:exclude-chunks=date,time

# $(call flow_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the content of
# FILES or WORDS changes, so stages follow content, not dates
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ cat $(2) /dev/null; echo '$(3)'; } | sha256sum | cut -c1-64 > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

.PHONY: flow-force
flow-force:

include $(FLOW_DIR)/release.mk
include $(FLOW_DIR)/xcf_partition.mk
-include $(FLOW_DIR)/xcf_top.mk
-include $(FLOW_DIR)/handoff.mk

# PICTURES FOR THE DOCUMENTS
# The picture targets draw under build/, so that no build touches the
# checkout. This copies them over the committed ones.
FLOW_DOC_IMAGES := $(ROOT)/doc/images

.PHONY: pictures
pictures: picture-partition picture-top
	cp -f $(PARTITION_IMAGE) $(PARTITION_LAYOUT_IMAGE) $(PARTITION_CONGESTION_IMAGE) \
	  $(TOP_IMAGE) $(TOP_CONGESTION_IMAGE) $(FLOW_DOC_IMAGES)/

-include $(FLOW_DIR)/top_views.mk
-include $(FLOW_DIR)/eco.mk
