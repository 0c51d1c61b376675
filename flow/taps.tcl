source [file dirname [info script]]/setup.tcl

open_stage 3_floorplan.odb

# rows shorter than the tap reach would hold cells without a tap, so they go
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_row_min_width
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $build/4_taps.odb
