# Wagtail shrunk revision floorplan: the base's, on the lower outline

source flow/wagtail/floorplan.tcl
