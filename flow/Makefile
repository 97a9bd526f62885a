include Makefile.inc
