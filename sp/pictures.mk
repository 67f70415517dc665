# pictures for doc/: both release 1.4 bases with their spare groups, and both ECO 2 layouts with
# the spares they used and the wires of the nets they touched, whole and zoomed on the used spares
picture_spares = $(VIEWS_PYTHON) flow/picture_spares.py $(addprefix --lef ,$(LP_PICTURE_LEFS))
picture_eco2 = $(picture_spares) $(1)/$(TOP)_$(2).def doc/layout_$(2).png --zoom doc/layout_$(2)_zoom.png \
  --touched $(1)/stage/touched.txt --mapping $(1)/stage/mapping.txt

.PHONY: sp_pictures eco2_pictures

sp_pictures:
	$(picture_spares) $(SP_SWAP)/$(TOP)_sp.def doc/layout_sp.png
	$(picture_spares) $(SP1G_SWAP)/$(TOP)_1g_sp.def doc/layout_1g_sp.png

eco2_pictures:
	$(call picture_eco2,$(ECO2_FLOW),eco2)
	$(call picture_eco2,$(ECO2_1G_FLOW),1g_eco2)
