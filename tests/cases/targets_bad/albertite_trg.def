VERSION 5.8 ;
DESIGN albertite_trg ;
END DESIGN
