version,commit,record
1.0,ec75b0ed3d4eee784e9b5f6779fa8407c37c038b,runs/release-1.0.rst
1.1,1a52a25f9311227427eb5b2bea97dbb01eba80ee,runs/release-1.1.rst
1.2,9c70e5613efa92c27bea5385a85aab0214ac7be2,runs/release-1.2.rst
1.3,fae498f30ac268a39e940d31830b821f9ebb5484,runs/release-1.3.rst
2.0,fe8a9894d857c53f5c887b185de1f043f4dc431b,runs/release-2.0.rst
2.1,14dc1f38081db558de056a802c10cd5b7580ef09,runs/release-2.1.rst
