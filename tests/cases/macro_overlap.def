VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230400 144720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4226 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 143370 N DO 4226 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_bank\[0\].u_plru.u_ram fakeregfile_32x46 + FIXED ( 90120 101640 ) S ;
- u_bank\[0\].u_way\[0\].u_way.u_ram fakeram_256x64 + FIXED ( 1080 101640 ) S ;
- u_bank\[0\].u_way\[1\].u_way.u_ram fakeram_256x64 + PLACED ( 10000 101640 ) FS ;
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
END DESIGN
