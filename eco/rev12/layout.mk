# Revision 1.2: layout
