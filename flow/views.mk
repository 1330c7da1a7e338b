# Liberty views by corner: the one set that sign-off times with, read by synthesis, every layout stage, every own
# check and the hand-off views
# Standard cells come from the platform, as sign-off reads them; the kit's own cell views are a later revision that
# read setup about 0.1 ns lower on the same layout. Pads come from the kit, as sign-off's corners name them. The SRAM
# views are the kit's, equal in content to sign-off's copies of the platform's, which give the output load limit in
# farads against a unit of picofarads and so are read corrected.
VIEW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
view_set = $(VIEW_PLATFORM)/sg13g2_stdcell_$(1).lib $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
	$(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$(3).lib \
	$(VIEW_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(3).lib
VIEWS_SLOW := $(call view_set,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
VIEWS_TYPICAL := $(call view_set,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
VIEWS_FAST := $(call view_set,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
export VIEWS_SLOW VIEWS_TYPICAL VIEWS_FAST
VIEWS := $(VIEWS_SLOW) $(VIEWS_TYPICAL) $(VIEWS_FAST)
# a stage that reads the views reruns when their list or content changes
VIEW_FILES := flow/views.mk flow/views.tcl $(VIEWS)
