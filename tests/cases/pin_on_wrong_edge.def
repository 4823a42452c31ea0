VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230400 144720 ) ;
COMPONENTS 20 ;
- u_bank\[0\].u_plru.u_ram fakeregfile_32x46 + FIXED ( 90120 101640 ) S ;
- u_bank\[0\].u_way\[0\].u_way.u_ram fakeram_256x64 + FIXED ( 1080 101640 ) S ;
- u_bank\[0\].u_way\[1\].u_way.u_ram fakeram_256x64 + FIXED ( 27800 101640 ) FS ;
- u_bank\[0\].u_way\[2\].u_way.u_ram fakeram_256x64 + FIXED ( 45600 101640 ) S ;
- u_bank\[0\].u_way\[3\].u_way.u_ram fakeram_256x64 + FIXED ( 72320 101640 ) FS ;
- u_bank\[1\].u_plru.u_ram fakeregfile_32x46 + FIXED ( 134164 101640 ) FS ;
- u_bank\[1\].u_way\[0\].u_way.u_ram fakeram_256x64 + FIXED ( 212564 101640 ) FS ;
- u_bank\[1\].u_way\[1\].u_way.u_ram fakeram_256x64 + FIXED ( 185844 101640 ) S ;
- u_bank\[1\].u_way\[2\].u_way.u_ram fakeram_256x64 + FIXED ( 168044 101640 ) FS ;
- u_bank\[1\].u_way\[3\].u_way.u_ram fakeram_256x64 + FIXED ( 141324 101640 ) S ;
- u_bank\[2\].u_plru.u_ram fakeregfile_32x46 + FIXED ( 90120 26304 ) FN ;
- u_bank\[2\].u_way\[0\].u_way.u_ram fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
- u_bank\[2\].u_way\[1\].u_way.u_ram fakeram_256x64 + FIXED ( 27800 1104 ) N ;
- u_bank\[2\].u_way\[2\].u_way.u_ram fakeram_256x64 + FIXED ( 45600 1104 ) FN ;
- u_bank\[2\].u_way\[3\].u_way.u_ram fakeram_256x64 + FIXED ( 72320 1104 ) N ;
- u_bank\[3\].u_plru.u_ram fakeregfile_32x46 + FIXED ( 134164 26304 ) N ;
- u_bank\[3\].u_way\[0\].u_way.u_ram fakeram_256x64 + FIXED ( 212564 1104 ) N ;
- u_bank\[3\].u_way\[1\].u_way.u_ram fakeram_256x64 + FIXED ( 185844 1104 ) FN ;
- u_bank\[3\].u_way\[2\].u_way.u_ram fakeram_256x64 + FIXED ( 168044 1104 ) N ;
- u_bank\[3\].u_way\[3\].u_way.u_ram fakeram_256x64 + FIXED ( 141324 1104 ) FN ;
END COMPONENTS
PINS 11 ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 103184 144685 ) N ;
- axi_rready + NET axi_rready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 109200 144685 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 115212 42 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 64016 ) N ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 84112 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 230358 98492 ) N ;
- mgmt_req + NET mgmt_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 113296 34 ) N ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 230358 96396 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 230358 96492 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 75408 34 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 106256 34 ) N ;
END PINS
END DESIGN
