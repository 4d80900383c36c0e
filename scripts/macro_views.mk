# MACRO VIEWS

# The macros' timing views without their power groups, for the layout and
# sign-off. They are made at run time and never committed.
MACROS := fakeram_256x64 fakeram7_128x64
MACRO_VIEW_DIR := build/views
MACRO_VIEWS := $(foreach macro,$(MACROS),$(MACRO_VIEW_DIR)/$(macro).lib)
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

$(MACRO_VIEW_DIR)/inputs.sha256: always_check
	$(call content_stamp,scripts/macro_views.tcl $(KIT_MACRO_LIBS),)

$(MACRO_VIEWS) &: $(MACRO_VIEW_DIR)/inputs.sha256
	tclsh scripts/macro_views.tcl $(MACRO_VIEW_DIR) $(KIT_MACRO_LIBS)

.PHONY: views
views: $(MACRO_VIEWS)
