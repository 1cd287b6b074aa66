# Test input for flow/abstract_pin_cutouts.py: the routed macro of abstract_cutouts_wire_between_pins.lef. A's wire
# runs on its own track; C's wire jogs on the track between A and B, inside their cuts, and must stay in the
# obstruction; B's pin is reached by a VIA56 beside its pin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cutcase ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - A ( PIN A ) + USE SIGNAL
      + ROUTED M6 ( 9500 1016 ) ( 9950 * ) ;
    - B ( PIN B ) + USE SIGNAL
      + ROUTED M6 ( 9900 1144 ) ( 9990 * )
      NEW M6 ( 9900 1144 ) VIA56 ;
    - C ( PIN C ) + USE SIGNAL
      + ROUTED M6 ( 9900 1080 ) ( 9990 * )
      NEW M6 ( 9900 3016 ) ( 9990 * ) ;
END NETS
END DESIGN
