VERSION 5.8 ;
DESIGN trg_channel ;
END DESIGN
