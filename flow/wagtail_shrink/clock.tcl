# Wagtail shrunk revision clock tree settings: the base's

source flow/wagtail/clock.tcl
