VERSION 5.8 ;
MACRO bpe_bank
  CLASS BLOCK ;
  SIZE 93.366 BY 65.88 ;
END bpe_bank
MACRO bpe_packer
  CLASS BLOCK ;
  SIZE 88.074 BY 148.23 ;
END bpe_packer
END LIBRARY
