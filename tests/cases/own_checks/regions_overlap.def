# Engine slices stretched past the corridor onto the second write-back stage
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 295920 295920 ) ;
REGIONS 6 ;
    - engine0 ( 11080 1080 ) ( 56080 130000 ) ;
    - engine1 ( 56080 1080 ) ( 101080 113240 ) ;
    - engine2 ( 101080 1080 ) ( 148000 113240 ) ;
    - engine3 ( 146080 1080 ) ( 191080 113240 ) ;
    - wb_stage1 ( 162700 213360 ) ( 207830 294840 ) ;
    - wb_stage2 ( 162700 1080 ) ( 207830 8370 ) ;
END REGIONS
COMPONENTS 10 ;
    - u_sample_buffer.u_group_a0 fakeram7_2048x39 + FIXED ( 1080 128240 ) S ;
    - u_sample_buffer.u_group_a1 fakeram7_2048x39 + FIXED ( 33290 128240 ) FS ;
    - u_sample_buffer.u_group_a2 fakeram7_2048x39 + FIXED ( 55620 128240 ) S ;
    - u_sample_buffer.u_group_b0 fakeram7_2048x39 + FIXED ( 87830 128240 ) FS ;
    - u_sample_buffer.u_group_b1 fakeram7_2048x39 + FIXED ( 110160 128240 ) S ;
    - u_sample_buffer.u_group_b2 fakeram7_2048x39 + FIXED ( 142370 128240 ) FS ;
    - u_offset_smoother.u_forward_messages fakeram7_256x256 + FIXED ( 174580 128280 ) FS ;
    - u_llr_store.u_bank0 fakeram7_2048x39 + FIXED ( 209830 128240 ) S ;
    - u_llr_store.u_bank1 fakeram7_2048x39 + FIXED ( 242040 128240 ) FS ;
    - u_llr_store.u_bank2 fakeram7_2048x39 + FIXED ( 274510 128240 ) FS ;
END COMPONENTS
END DESIGN
