# ----------------------------------------------------------------------------
#  layout_picture.mk
#  Picture of the routed top from its GDS
# ----------------------------------------------------------------------------

$(TOP)/layout.stamp: $(TOP)/final.gds flow/layout_picture.py FORCE
	$(stamp)
$(TOP)/layout.png: $(TOP)/layout.stamp
	$(call run,layout_picture,$(PYTHON_EXE) flow/layout_picture.py $(TOP)/final.gds $@)

.PHONY: layout-picture
layout-picture: $(TOP)/layout.png
