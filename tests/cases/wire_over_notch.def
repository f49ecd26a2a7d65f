VERSION 5.8 ;
DESIGN rename_stage ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- stray_wire
  + ROUTED M3 ( 90000 80000 ) ( * 84000 ) ;
END NETS
END DESIGN
