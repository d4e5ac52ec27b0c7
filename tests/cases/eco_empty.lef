VERSION 5.8 ;
END LIBRARY
