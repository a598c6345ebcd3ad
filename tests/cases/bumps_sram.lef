# Written by hand for tests/test_bump_sources.py: only the SRAM outline.
VERSION 5.8 ;
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 33.600 ;
END fakeregfile_128x64
END LIBRARY
