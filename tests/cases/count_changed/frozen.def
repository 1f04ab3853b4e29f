VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 111 ;
    - u_core.cell_0 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 1080 ) N ;
    - u_core.cell_1 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 1080 ) N ;
    - u_core.cell_2 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 1080 ) N ;
    - u_core.cell_3 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 1080 ) N ;
    - u_core.cell_4 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 1080 ) N ;
    - u_core.cell_5 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 1080 ) N ;
    - u_core.cell_6 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 1080 ) N ;
    - u_core.cell_7 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 1080 ) N ;
    - u_core.cell_8 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 1080 ) N ;
    - u_core.cell_9 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 1080 ) N ;
    - u_core.cell_10 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 2160 ) FS ;
    - u_core.cell_11 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 2160 ) FS ;
    - u_core.cell_12 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 2160 ) FS ;
    - u_core.cell_13 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 2160 ) FS ;
    - u_core.cell_14 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 2160 ) FS ;
    - u_core.cell_15 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 2160 ) FS ;
    - u_core.cell_16 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 2160 ) FS ;
    - u_core.cell_17 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 2160 ) FS ;
    - u_core.cell_18 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 2160 ) FS ;
    - u_core.cell_19 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 2160 ) FS ;
    - u_core.cell_20 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 3240 ) N ;
    - u_core.cell_21 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 3240 ) N ;
    - u_core.cell_22 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 3240 ) N ;
    - u_core.cell_23 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 3240 ) N ;
    - u_core.cell_24 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 3240 ) N ;
    - u_core.cell_25 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 3240 ) N ;
    - u_core.cell_26 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 3240 ) N ;
    - u_core.cell_27 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 3240 ) N ;
    - u_core.cell_28 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 3240 ) N ;
    - u_core.cell_29 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 3240 ) N ;
    - u_core.cell_30 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 4320 ) FS ;
    - u_core.cell_31 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 4320 ) FS ;
    - u_core.cell_32 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 4320 ) FS ;
    - u_core.cell_33 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 4320 ) FS ;
    - u_core.cell_34 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 4320 ) FS ;
    - u_core.cell_35 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 4320 ) FS ;
    - u_core.cell_36 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 4320 ) FS ;
    - u_core.cell_37 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 4320 ) FS ;
    - u_core.cell_38 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 4320 ) FS ;
    - u_core.cell_39 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 4320 ) FS ;
    - u_core.cell_40 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 5400 ) N ;
    - u_core.cell_41 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 5400 ) N ;
    - u_core.cell_42 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 5400 ) N ;
    - u_core.cell_43 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 5400 ) N ;
    - u_core.cell_44 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 5400 ) N ;
    - u_core.cell_45 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 5400 ) N ;
    - u_core.cell_46 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 5400 ) N ;
    - u_core.cell_47 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 5400 ) N ;
    - u_core.cell_48 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 5400 ) N ;
    - u_core.cell_49 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 5400 ) N ;
    - u_core.cell_50 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 6480 ) FS ;
    - u_core.cell_51 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 6480 ) FS ;
    - u_core.cell_52 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 6480 ) FS ;
    - u_core.cell_53 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 6480 ) FS ;
    - u_core.cell_54 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 6480 ) FS ;
    - u_core.cell_55 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 6480 ) FS ;
    - u_core.cell_56 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 6480 ) FS ;
    - u_core.cell_57 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 6480 ) FS ;
    - u_core.cell_58 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 6480 ) FS ;
    - u_core.cell_59 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 6480 ) FS ;
    - u_core.cell_60 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 7560 ) N ;
    - u_core.cell_61 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 7560 ) N ;
    - u_core.cell_62 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 7560 ) N ;
    - u_core.cell_63 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 7560 ) N ;
    - u_core.cell_64 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 7560 ) N ;
    - u_core.cell_65 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 7560 ) N ;
    - u_core.cell_66 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 7560 ) N ;
    - u_core.cell_67 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 7560 ) N ;
    - u_core.cell_68 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 7560 ) N ;
    - u_core.cell_69 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 7560 ) N ;
    - u_core.cell_70 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 8640 ) FS ;
    - u_core.cell_71 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 8640 ) FS ;
    - u_core.cell_72 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 8640 ) FS ;
    - u_core.cell_73 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 8640 ) FS ;
    - u_core.cell_74 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 8640 ) FS ;
    - u_core.cell_75 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 8640 ) FS ;
    - u_core.cell_76 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 8640 ) FS ;
    - u_core.cell_77 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 8640 ) FS ;
    - u_core.cell_78 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 8640 ) FS ;
    - u_core.cell_79 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 8640 ) FS ;
    - u_core.cell_80 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 9720 ) N ;
    - u_core.cell_81 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 9720 ) N ;
    - u_core.cell_82 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 9720 ) N ;
    - u_core.cell_83 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 9720 ) N ;
    - u_core.cell_84 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 9720 ) N ;
    - u_core.cell_85 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 9720 ) N ;
    - u_core.cell_86 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 9720 ) N ;
    - u_core.cell_87 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 9720 ) N ;
    - u_core.cell_88 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 9720 ) N ;
    - u_core.cell_89 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 9720 ) N ;
    - u_core.cell_90 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2160 10800 ) FS ;
    - u_core.cell_91 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 4320 10800 ) FS ;
    - u_core.cell_92 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 6480 10800 ) FS ;
    - u_core.cell_93 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 8640 10800 ) FS ;
    - u_core.cell_94 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 10800 10800 ) FS ;
    - u_core.cell_95 NAND2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12960 10800 ) FS ;
    - u_core.cell_96 INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 15120 10800 ) FS ;
    - u_core.cell_97 BUFx2_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 17280 10800 ) FS ;
    - u_core.cell_98 NOR2x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 19440 10800 ) FS ;
    - u_core.cell_99 DFFHQNx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 21600 10800 ) FS ;
    - u_core.mux_0 AOI22x1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 13500 ) N ;
    - u_core.mux_1 OAI22x1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 5400 13500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 0 2160 ) FS ;
    - u_ram fakeram_256x64 + SOURCE NETLIST + FIXED ( 40000 40000 ) N ;
    - FILLER_0 DECAPx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 30540 1080 ) N ;
    - FILLER_2 DECAPx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 31080 1080 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 31620 1080 ) N ;
    - FILLER_4 DECAPx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 32160 1080 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 32700 1080 ) N ;
END COMPONENTS
END DESIGN
